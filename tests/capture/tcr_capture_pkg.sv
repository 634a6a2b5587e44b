package tcr_capture_pkg;

  localparam string SCOPE = "tcr_capture_tb.dut.";
  localparam string MODEL = ".model";

  // While frozen, a scan flop writes the value that it would load at a clock edge into
  // captured[] and keeps its own state, so that every fault starts from the same load.
  bit frozen = 1'b0;

  int index_of [string];
  int flops = 0;
  logic load [];
  logic captured [];
  event deposit;

  // a change sets every flop outside the chains back to unknown
  int unscanned_restores = 0;

  function automatic int enrol(string path);
    string name;
    if (path.len() <= SCOPE.len() + MODEL.len() || path.substr(0, SCOPE.len() - 1) != SCOPE) begin
      $fatal(1, "scan flop %s lies outside %s", path, SCOPE);
    end
    name = path.substr(SCOPE.len(), path.len() - MODEL.len() - 1);
    if (!index_of.exists(name)) begin
      index_of[name] = flops;
      flops++;
    end
    return index_of[name];
  endfunction

endpackage
