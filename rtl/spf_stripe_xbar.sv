// Operand crossbar

module spf_stripe_xbar
  import spf_pkg::*;
(
  input  logic [LANES-1:0][LANE_BITS-1:0] lanes,
  input  logic [LANES-1:0]                conds,
  input  word_t [LANES-1:0]               words,
  output logic [LANES-1:0][LANE_BITS-1:0] operand_a,
  output logic [LANES-1:0][LANE_BITS-1:0] operand_b,
  output logic [LANES-1:0]                pred_bit
);

  // Select both operands and the predicate of every element
  always_comb begin
    for (int e = 0; e < LANES; e++) begin
      operand_a[e] = lanes[words[e].src_a];
      operand_b[e] = words[e].b_imm ? words[e].imm : lanes[words[e].src_b];
      pred_bit[e] = conds[words[e].pred_src];
    end
  end

endmodule
