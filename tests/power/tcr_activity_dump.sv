`ifndef TCR_DUT
`define TCR_DUT tcr_tb.dut
`endif

module tcr_activity_dump;

  string file_name;
  real from_ns;

  // +activity_from_ns starts the dump late, so that the file holds only a window
  initial begin
    if ($value$plusargs("activity_vcd=%s", file_name)) begin
      if ($value$plusargs("activity_from_ns=%f", from_ns)) #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, `TCR_DUT);
    end
  end

endmodule
