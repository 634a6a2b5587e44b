package tcr_scan_gates_pkg;

  localparam int MODES = 3;
  localparam int MODE_FUNCTIONAL = 0;
  localparam int MODE_CAPTURE = 1;
  localparam int MODE_SHIFT = 2;
  localparam int MODE_NONE = -1;
  localparam string MODE_NAMES [MODES] = '{"functional", "capture", "shift"};

  event report;

  // totals over the checkers
  int gates = 0;
  int edges_checked [MODES];
  int gate_misses [MODES];
  int falls_blocked = 0;
  int macros = 0;
  int enable_checks = 0;
  int enable_faults = 0;
  int functional_enables = 0;
  int reset_syncs = 0;
  int reset_test_edges = 0;
  int reset_releases = 0;
  int reset_faults = 0;
  int coverage_faults = 0;

  // test_mode 0 with scan_en 1 is no mode of the block and is not judged
  function automatic int mode_of(input logic test_mode, input logic scan_en);
    if (test_mode === 1'b0 && scan_en === 1'b0) return MODE_FUNCTIONAL;
    if (test_mode === 1'b1 && scan_en === 1'b0) return MODE_CAPTURE;
    if (test_mode === 1'b1 && scan_en === 1'b1) return MODE_SHIFT;
    return MODE_NONE;
  endfunction

  // The first lines of each check are printed, so that every check that failed shows.
  int printed [string];

  function automatic void show(input string check, input string message);
    if (!printed.exists(check)) printed[check] = 0;
    printed[check]++;
    if (printed[check] <= 12) $display("FAIL %s: %s", check, message);
  endfunction

  function automatic void uncovered(input string check, input string message);
    coverage_faults++;
    show(check, message);
  endfunction

  // instance path below the testbench's dut, without the checker's own name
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
