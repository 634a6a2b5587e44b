`ifndef TCR_DUT
`define TCR_DUT tcr_tb.dut
`endif

module tcr_activity_dump;

  string file_name;

  initial begin
    if ($value$plusargs("activity_vcd=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(0, `TCR_DUT);
    end
  end

endmodule
