// Single-port 256 x 64 SRAM wrapper

module spf_sram_1p_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // Gate the clock pin with the chip enable, since the macro draws the same
  // clock power at every edge whether it is accessed or not
  spf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_enable(scan_en),
    .gclk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(macro_clk),
    .ce_in(chip_enable)
  );

endmodule
