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

  // the macro whose instance path holds fault_path; a flattened netlist
  // names the macro as an escaped identifier, whose backslash and closing
  // space are dropped, and gate-level simulation may prefix a flattened
  // name with a second "u_", which is dropped too
  function automatic bit aimed_at(input string path);
    int length;
    string bare;
    string plain;
    length = fault_path.len();
    if (!fault_enable || length == 0) return 1'b0;
    bare = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") bare = {bare, path.substr(index, index)};
    end
    plain = "";
    for (int index = 0; index < bare.len(); index++) begin
      if (index + 5 <= bare.len() && bare.substr(index, index + 4) == ".u_u_") begin
        plain = {plain, "."};
        index = index + 2;
      end else begin
        plain = {plain, bare.substr(index, index)};
      end
    end
    for (int start = 0; start + length <= plain.len(); start++) begin
      if (plain.substr(start, start + length - 1) == fault_path) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
