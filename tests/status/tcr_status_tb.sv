`timescale 1ns / 1ps

module tcr_status_tb;

  import tcr_tb_pkg::*;

  localparam int KINDS = 3;
  localparam int PHASES = 5;
  localparam int LOWEST = -16;
  localparam int POSITIONS = 80;
  localparam int MARGIN = 2;
  localparam int HOLD = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  // A stretched low phase moves pclk against clk, so each group of reads meets the core
  // clock at its own phase.
  real pclk_stretch = 0.0;

  initial begin
    #3.337;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
      if (pclk_stretch > 0.0) begin
        #(pclk_stretch);
        pclk_stretch = 0.0;
      end
    end
  end

  logic req_valid = 1'b0;
  logic req_ready;
  logic [63:0] req_data = '0;
  logic coef_valid = 1'b0;
  logic coef_ready;
  logic [127:0] coef_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [287:0] res_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  tcr dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'h0),
    .apb_pstrb(4'h0),
    .apb_pprot(3'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // named checks

  localparam int STATUS_READ = 0;
  localparam int STATUS_IDLE_OUTSIDE = 1;
  localparam int STATUS_IDLE_INSIDE = 2;
  localparam int STATUS_IDLE_IN_ARRAY = 3;
  localparam int STATUS_RESULT = 4;
  localparam int STATUS_ARRAY_REACHED = 5;
  localparam int STATUS_SWEEP = 6;
  localparam int CHECKS = 7;

  string check_names [CHECKS] = '{"status_read", "status_idle_outside", "status_idle_inside",
                                  "status_idle_in_array", "status_result", "status_array_reached",
                                  "status_sweep"};
  int passed [CHECKS];
  int failed [CHECKS];

  function automatic void count(input int check, input bit good, input string message);
    if (good) begin
      passed[check]++;
    end else begin
      failed[check]++;
      if (failed[check] <= 10) $display("FAIL %s: %s", check_names[check], message);
    end
  endfunction

  // port events and the snapshot, by core clock edge
  // The edge at which the core takes its snapshot, and whether the reciprocal array held
  // the quad just before it, are read inside the design, since no port shows either.
  longint edges = 0;
  longint accept_edge = -1;
  longint deliver_edge = -1;
  longint snap_edge = -1;
  int deliveries = 0;
  int snap_takes = 0;
  bit snap_in_array = 1'b0;
  logic [287:0] delivered;

  always @(posedge clk) begin
    edges++;
    if (req_valid && req_ready === 1'b1) accept_edge = edges;
    if (res_valid === 1'b1 && res_ready) begin
      deliver_edge = edges;
      delivered = res_data;
      deliveries++;
    end
    if (dut.u_core_regs.snap_take === 1'b1) begin
      snap_edge = edges;
      snap_takes++;
      snap_in_array = dut.u_datapath.recip_valid != '0;
    end
  end

  // stimulus

  logic [95:0] store [8];

  task automatic write_entry(input int bank, input int entry, input logic [95:0] value);
    @(negedge clk);
    coef_valid = 1'b1;
    coef_data = make_write(bank, 0, entry, value, 21'h0);
    do @(posedge clk); while (coef_ready !== 1'b1);
    @(negedge clk);
    coef_valid = 1'b0;
    store[bank] = value;
  endtask

  task automatic send(input logic [63:0] request, input int offset);
    repeat (offset + 1) @(negedge clk);
    req_valid = 1'b1;
    req_data = request;
    do @(posedge clk); while (req_ready !== 1'b1);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // The sink holds res_ready low for the first hold clocks of each result.
  int hold = 0;
  int held = 0;

  always @(negedge clk) begin
    if (res_valid === 1'b1 && held < hold) begin
      res_ready = 1'b0;
      held++;
    end else begin
      res_ready = 1'b1;
    end
  end

  // setup phase at the next pclk edge
  task automatic read_status(output logic [31:0] value, output logic error);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_paddr <= ADDR_STATUS;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    value = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // judging one read

  // STATUS.IDLE must read 0 when the core took its snapshot while the quad was inside,
  // after the edge that accepted the request and before the edge that delivered the
  // result, and 1 when it took it before the acceptance or after the delivery. A snapshot
  // taken on the acceptance or delivery edge itself is not judged, because the value that
  // the core held at that edge may be the one from either side of the transfer.
  int reads [KINDS][POSITIONS];
  int array_reads [KINDS];
  int edge_reads [KINDS];
  int latency [KINDS];

  function automatic void judge(input int kind, input string trial, input logic [31:0] status, input logic error);
    int position;
    bit idle;
    idle = status[0];
    count(STATUS_READ, error === 1'b0 && status[31:1] === 31'h1 && snap_takes == 1,
          $sformatf("%s: STATUS %08h error %b, %0d snapshots taken", trial, status, error, snap_takes));
    if (snap_takes != 1 || accept_edge < 0 || deliver_edge < 0) return;

    position = int'(snap_edge - accept_edge);
    if (position >= LOWEST && position < LOWEST + POSITIONS) reads[kind][position - LOWEST]++;
    if (snap_edge == accept_edge || snap_edge == deliver_edge) begin
      edge_reads[kind]++;
    end else if (snap_edge < accept_edge || snap_edge > deliver_edge) begin
      count(STATUS_IDLE_OUTSIDE, idle === 1'b1,
            $sformatf("%s: IDLE %b with the snapshot %0d clocks from acceptance, delivery at %0d", trial, idle,
                      position, deliver_edge - accept_edge));
    end else if (snap_in_array) begin
      array_reads[kind]++;
      count(STATUS_IDLE_IN_ARRAY, idle === 1'b0,
            $sformatf("%s: IDLE %b with the snapshot %0d clocks from acceptance and the quad in the reciprocal array",
                      trial, idle, position));
    end else begin
      count(STATUS_IDLE_INSIDE, idle === 1'b0,
            $sformatf("%s: IDLE %b with the snapshot %0d clocks from acceptance, delivery at %0d", trial, idle,
                      position, deliver_edge - accept_edge));
    end
  endfunction

  // quads

  logic [63:0] requests [KINDS];
  logic [287:0] expected [KINDS];
  string kind_names [KINDS] = '{"projective", "spanning cube", "held projective"};

  task automatic load_quads();
    longint size;
    int replays;
    bit nonfinite;

    // s = 3, t = 5, q = 2 at every pixel
    write_entry(0, 9, constant_entry(32'h4040_0000));
    write_entry(1, 9, constant_entry(32'h40A0_0000));
    write_entry(2, 9, constant_entry(32'h4000_0000));
    requests[0] = make_request(1, 0, 9, 1, 0, 1, 0, 2, 3, 5, 8, 8, 0);

    // s ramps from D/2 at pixel 0 to 9D/2 at pixel 3 against t = 2D, so pixels 1 to 3
    // leave pixel 0's face and are replayed
    size = longint'(1) << 22;
    write_entry(3, 10, ramp_entry(8'd126, size / 2, size, size, 8, 12));
    write_entry(4, 10, make_entry(8'd126, 32'(2 * size), 28'h0, 28'h0));
    write_entry(5, 10, make_entry(8'd126, 32'(size / 4), 28'h0, 28'h0));
    requests[1] = make_request(2, 0, 10, 2, 3, 4, 5, 0, 4, 6, 8, 8, 0);

    // the first quad again, whose result waits HOLD clocks at the East port
    requests[2] = make_request(3, 0, 9, 1, 0, 1, 0, 2, 3, 5, 8, 8, 0);

    for (int kind = 0; kind < KINDS; kind++) begin
      expected_result(requests[kind], store[request_slot(requests[kind], 0)], store[request_slot(requests[kind], 1)],
                      store[request_slot(requests[kind], 2)], store[request_slot(requests[kind], 3)],
                      CONFIG_DEFAULT, expected[kind], replays, nonfinite);
    end
  endtask

  // one read of STATUS, whose setup phase starts two pclk edges after the reference edge,
  // against one quad offered offset clocks after that edge
  task automatic trial(input int kind, input int phase, input int offset);
    logic [31:0] status;
    logic error;
    string name;
    int waited;
    name = $sformatf("%s quad, phase %0d, offset %0d", kind_names[kind], phase, offset);
    accept_edge = -1;
    deliver_edge = -1;
    snap_takes = 0;
    deliveries = 0;
    hold = kind == 2 ? HOLD : 0;
    held = 0;

    @(posedge pclk);
    fork
      begin
        @(posedge pclk);
        read_status(status, error);
      end
      send(requests[kind], offset);
    join
    waited = 0;
    while (deliver_edge < 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    repeat (2) @(posedge clk);

    count(STATUS_RESULT, deliveries == 1 && delivered === expected[kind],
          $sformatf("%s: %0d results, last %s, model %s", name, deliveries, result_text(delivered),
                    result_text(expected[kind])));
    if (deliver_edge >= 0) latency[kind] = int'(deliver_edge - accept_edge);
    judge(kind, name, status, error);

    // the snapshot handshake returns to rest before the next read
    repeat (3) @(posedge pclk);
  endtask

  initial begin
    logic [31:0] status;
    logic error;
    int bad;
    int offsets;

    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (10) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    while (req_ready !== 1'b1) @(posedge clk);

    // the APB side reports the core reset for a few pclk cycles after it ends
    status = 32'h4;
    for (int attempt = 0; attempt < 10 && status[2]; attempt++) read_status(status, error);
    count(STATUS_READ, status[2] === 1'b0, "STATUS.CORE_RESET still set well after the core reset");

    if (!$value$plusargs("offsets=%d", offsets)) offsets = 56;
    load_quads();
    repeat (20) @(posedge clk);

    for (int kind = 0; kind < KINDS; kind++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        if (phase > 0) pclk_stretch = 0.909 / PHASES;
        for (int offset = 0; offset < offsets; offset++) trial(kind, phase, offset);
      end
    end

    // every clock from before acceptance to after delivery is reached, the array among them
    for (int kind = 0; kind < KINDS; kind++) begin
      int earliest;
      int latest;
      bad = 0;
      earliest = LOWEST + POSITIONS;
      latest = LOWEST - 1;
      for (int position = LOWEST; position < LOWEST + POSITIONS; position++) begin
        if (reads[kind][position - LOWEST] > 0 && position < earliest) earliest = position;
        if (reads[kind][position - LOWEST] > 0) latest = position;
      end
      for (int position = -MARGIN; position <= latency[kind] + MARGIN; position++) begin
        if (position < LOWEST || position >= LOWEST + POSITIONS || reads[kind][position - LOWEST] == 0) bad++;
      end
      $display("%s quad: delivered %0d clocks after acceptance, snapshots from %0d to %0d clocks after it, %0d with the quad in the reciprocal array, %0d on an edge",
               kind_names[kind], latency[kind], earliest, latest, array_reads[kind], edge_reads[kind]);
      count(STATUS_SWEEP, bad == 0, $sformatf("%s quad: %0d clocks from %0d to %0d after acceptance without a snapshot",
                                              kind_names[kind], bad, -MARGIN, latency[kind] + MARGIN));
      count(STATUS_ARRAY_REACHED, array_reads[kind] > 0,
            $sformatf("%s quad: no snapshot taken with the quad in the reciprocal array", kind_names[kind]));
    end

    bad = 0;
    for (int check = 0; check < CHECKS; check++) begin
      $display("%s: %0d passed, %0d failed", check_names[check], passed[check], failed[check]);
      bad += failed[check];
    end
    if (bad > 0) begin
      $display("STATUS FAIL");
      $fatal(1, "status run failed");
    end
    $display("STATUS PASS");
    $finish;
  end

  initial begin
    #200000;
    $display("STATUS FAIL");
    $fatal(1, "status run did not finish");
  end

endmodule
