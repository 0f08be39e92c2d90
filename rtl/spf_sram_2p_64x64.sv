// Two-port 64 x 64 SRAM wrapper

module spf_sram_2p_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Gate each clock pin with its port's enable, since the macro draws the same
  // clock power at every edge whether the port is used or not
  spf_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  spf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .wdata_in(write_data),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wmask_in({64{1'b1}}),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .wclk(write_clk),
    .rclk(read_clk)
  );

endmodule
