// Read faults that the benches place in the memory models
package rsc_fault_pkg;

  // The faulty macro is the one whose instance path ends with fault_path at a
  // name boundary, such as "u_lane1.g_context[2].u_ram.u_macro". Its read
  // data keeps the bits of stuck_mask at their values in stuck_value. An
  // empty path leaves every macro as it is. Both paths are held as
  // plain_path gives them.
  string fault_path = "";
  bit [127:0] stuck_mask = '0;
  bit [127:0] stuck_value = '0;

  // A flat netlist folds the levels above a macro into one escaped name,
  // which some simulators print in %m with its backslash and closing space,
  // and gate-level runs may put "u_" in front of every instance they
  // flatten. So paths are compared level by level, without those characters
  // and without any leading "u_".
  function automatic string plain_path(string path);
    string result = "";
    string level = "";
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        while (level.len() > 2 && level.substr(0, 1) == "u_")
          level = level.substr(2, level.len() - 1);
        result = result.len() == 0 ? level : {result, ".", level};
        level = "";
      end else if (path[i] != "\\" && path[i] != " ") begin
        level = {level, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic void set_fault(string path, int position, bit value);
    fault_path = plain_path(path);
    stuck_mask = 128'(1) << position;
    stuck_value = 128'(value) << position;
  endfunction

  function automatic void clear_fault();
    fault_path = "";
    stuck_mask = '0;
    stuck_value = '0;
  endfunction

  function automatic bit selects(string instance_path);
    int start = instance_path.len() - fault_path.len();
    if (fault_path.len() == 0 || start < 0)
      return 1'b0;
    if (instance_path.substr(start, instance_path.len() - 1) != fault_path)
      return 1'b0;
    return start == 0 || instance_path[start - 1] == ".";
  endfunction

  // Read data of the macro at instance_path, narrower words zero-extended
  function automatic logic [127:0] read_data(string instance_path, logic [127:0] word);
    if (!selects(instance_path))
      return word;
    return (word & ~stuck_mask) | (stuck_value & stuck_mask);
  endfunction

endpackage
