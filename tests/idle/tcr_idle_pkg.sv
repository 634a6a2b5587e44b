package tcr_idle_pkg;

  typedef struct {
    int pulses;
    int clocks;
    bit listed;
  } gate_t;

  bit window_open = 1'b0;
  event window_closed;
  // by path below the design instance, such as u_datapath.u_gate_array
  gate_t gates[string];
  string reasons[string];
  bit list_read = 1'b0;
  int unlisted = 0;

  // The list holds one gate a line with its reason, separated by a tab; a line that
  // starts with # and the header line are skipped.
  function automatic void read_list(input string file_name);
    int file;
    string line;
    string name;
    int tab;
    if (list_read) return;
    list_read = 1'b1;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $error("idle gates: cannot open %s", file_name);
      return;
    end
    while ($fgets(line, file)) begin
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line[0] == "#") continue;
      tab = -1;
      for (int index = 0; index < line.len(); index++) begin
        if (line[index] == "\t") begin
          tab = index;
          break;
        end
      end
      if (tab <= 0 || tab == line.len() - 1) begin
        $error("idle gates: line without a gate and a reason in %s: '%s'", file_name, line);
        continue;
      end
      name = line.substr(0, tab - 1);
      if (name == "gate") continue;
      reasons[name] = line.substr(tab + 1, line.len() - 1);
    end
    $fclose(file);
  endfunction

  // instance path of a gate below the testbench's dut, without the checker's own name
  function automatic string gate_path(input string checker_path);
    int start;
    int stop;
    start = 0;
    stop = checker_path.len() - 1;
    for (int index = 0; index + 4 <= checker_path.len(); index++) begin
      if (checker_path.substr(index, index + 3) == "dut.") begin
        start = index + 4;
        break;
      end
    end
    while (stop > start && checker_path[stop] != ".") stop--;
    return checker_path.substr(start, stop - 1);
  endfunction

endpackage
