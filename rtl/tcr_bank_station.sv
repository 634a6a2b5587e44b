module tcr_bank_station
  import tcr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic read,
  input  logic read_head,
  input  logic [ADDR_W-1:0] read_address,
  input  logic write,
  input  logic write_head,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [ENTRY_W-1:0] write_data,
  output logic [ENTRY_W-1:0] read_data,
  output logic busy
);

  logic enable_q;
  logic write_q;
  logic pending_q;
  logic [ADDR_W-1:0] address_q;
  logic [ENTRY_W-1:0] data_q;
  logic address_clk;
  logic data_clk;
  logic sram_clk;
  logic read_clk;
  logic [63:0] low_data;
  logic [31:0] high_data;
  logic [ENTRY_W-1:0] read_q;

  // enables are reset, address and data are not, so a reset never writes an entry
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      enable_q <= read | write;
      write_q <= write;
      pending_q <= enable_q & ~write_q;
    end
  end

  // Address and write data each have their own gate. Its enable is the head request or
  // write for this bank, which is shallower than the issue decision and covers every
  // access. A load without an access changes nothing, because the macros take the
  // address and data only at the edge after an access.
  tcr_clock_gate u_address_gate (
    .clk(clk),
    .enable(read_head | write_head),
    .test_enable(test_mode),
    .gclk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= read ? read_address : write_address;
  end

  tcr_clock_gate u_data_gate (
    .clk(clk),
    .enable(write_head),
    .test_enable(test_mode),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  // macros
  tcr_clock_gate u_sram_gate (
    .clk(clk),
    .enable(enable_q | rst),
    .test_enable(test_mode),
    .gclk(sram_clk)
  );

  tcr_sram_256x64 u_sram_low (
    .clk(sram_clk),
    .test_mode(test_mode),
    .enable(enable_q),
    .write(write_q),
    .address(address_q),
    .write_data(data_q[63:0]),
    .read_data(low_data)
  );

  tcr_sram_256x32 u_sram_high (
    .clk(sram_clk),
    .test_mode(test_mode),
    .enable(enable_q),
    .write(write_q),
    .address(address_q),
    .write_data(data_q[95:64]),
    .read_data(high_data)
  );

  // read register
  tcr_clock_gate u_read_gate (
    .clk(clk),
    .enable(pending_q),
    .test_enable(test_mode),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= {high_data, low_data};
  end

  assign read_data = read_q;
  assign busy = enable_q | pending_q;

endmodule
