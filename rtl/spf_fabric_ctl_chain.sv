// Control register group above one stripe

module spf_fabric_ctl_chain
  import spf_pkg::*;
#(
  parameter int STAGES = 5,
  parameter int MASK_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_sync_n,

  input  logic [MASK_BITS-1:0] in_mask,
  input  logic [CTX_BITS-1:0]  in_context,
  output logic [MASK_BITS-1:0] out_mask,
  output logic [CTX_BITS-1:0]  out_context,

  output logic                 tile_rst_n
);

  logic [MASK_BITS-1:0] mask_q [STAGES];
  logic [CTX_BITS-1:0]  context_q [STAGES];

  // Shift the selection towards the east
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        mask_q[i] <= '0;
        context_q[i] <= '0;
      end
    end else begin
      mask_q[0] <= in_mask;
      context_q[0] <= in_context;
      for (int i = 1; i < STAGES; i++) begin
        mask_q[i] <= mask_q[i-1];
        context_q[i] <= context_q[i-1];
      end
    end
  end

  assign out_mask = mask_q[STAGES-1];
  assign out_context = context_q[STAGES-1];

  // Register the stripe reset beside it
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_sync_n;
  end

endmodule
