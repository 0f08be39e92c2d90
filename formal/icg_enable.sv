// Clock gate as a load enable

// The gated clock becomes the enable of the flops behind the gate, which then
// load on clk. This is the gate's function in a cycle model.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  assign GCLK = ENA | SE;

endmodule
