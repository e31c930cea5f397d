// ============================================================================
// sue_check_pkg.sv
// State shared by the checkers bound into the design
// ============================================================================

package sue_check_pkg;

  localparam int BANK_COUNT = 8;

  int    failures = 0;

  // idle window of the idle run
  bit    idle_window = 1'b0;
  int    idle_pulses = 0;
  string idle_first_gate = "";

  // last edge at which each bank wrote a table macro
  realtime last_table_write [BANK_COUNT];

  function automatic void report(input string text);
    failures++;
    $display("error: check: %s (%0.3f ns)", text, $realtime);
  endfunction

  // Bank number from an instance path, -1 outside a bank. A flattened netlist
  // keeps the bank's name as the start of an escaped identifier.
  function automatic int bank_of_path(input string path);
    for (int index = 0; index + 6 < path.len(); index++) begin
      if (path.substr(index, index + 5) == "u_bank" && path[index + 6] >= "0" && path[index + 6] <= "7") begin
        return path[index + 6] - "0";
      end
    end
    return -1;
  endfunction

  function automatic void gate_pulse(input string path);
    if (idle_pulses == 0) idle_first_gate = path;
    idle_pulses++;
  endfunction

  function automatic void table_write(input string path);
    int bank;
    bank = bank_of_path(path);
    if (bank >= 0) last_table_write[bank] = $realtime;
  endfunction

endpackage
