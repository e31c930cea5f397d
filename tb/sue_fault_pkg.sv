// ============================================================================
// sue_fault_pkg.sv
// Fault settings read by the SRAM models
// ============================================================================

package sue_fault_pkg;

  bit    fault_enable = 1'b0;
  string fault_path   = "";
  int    fault_bit    = 0;
  bit    fault_value  = 1'b0;

  // Armed by the bench once the first reset has acted: the random start state before it
  // can hold any enables.
  bit    collision_check = 1'b0;

  // the macro whose instance path holds fault_path
  function automatic bit aimed_at(input string path);
    int length;
    length = fault_path.len();
    if (!fault_enable || length == 0) return 1'b0;
    for (int start = 0; start + length <= path.len(); start++) begin
      if (path.substr(start, start + length - 1) == fault_path) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
