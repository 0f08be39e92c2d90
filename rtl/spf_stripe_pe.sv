// Processing element

module spf_stripe_pe
  import spf_pkg::*;
#(
  parameter bit HAS_MUL = 1'b0
) (
  input  logic                   clk,
  input  logic                   gclk_r2,
  input  logic                   gclk_r3,
  input  logic                   gclk_r4,
  input  logic [OPCODE_BITS-1:0] opcode_r1,
  input  logic                   pred_en_r1,
  input  logic                   pred_sense_r1,
  input  logic [LANE_BITS-1:0]   operand_a,
  input  logic [LANE_BITS-1:0]   operand_b,
  input  logic                   pred_bit,
  input  logic [LANE_BITS-1:0]   pass_data_r1,
  input  logic                   pass_cond_r1,
  input  logic                   enable_r4,
  output logic [LANE_BITS-1:0]   data_r5,
  output logic                   cond_r5
);

  logic legal;
  logic [3:0] opcode;
  logic predicate_fail;
  logic use_result;

  logic [3:0] opcode_r2;
  logic use_r2;
  logic [LANE_BITS-1:0] a_r2;
  logic [LANE_BITS-1:0] b_r2;
  logic [LANE_BITS-1:0] pass_data_r2;
  logic pass_cond_r2;

  logic [LANE_BITS-1:0] alu_result;
  logic alu_overflow;
  logic alu_negative;
  logic alu_compare;
  logic is_compare;
  logic is_multiply;

  logic use_r3;
  logic compare_r3;
  logic multiply_r3;
  logic [LANE_BITS-1:0] alu_result_r3;
  logic alu_overflow_r3;
  logic alu_negative_r3;
  logic alu_compare_r3;
  logic [LANE_BITS-1:0] alu_saturated;
  logic [LANE_BITS-1:0] pass_data_r3;
  logic pass_cond_r3;

  logic use_r4;
  logic compare_r4;
  logic multiply_r4;
  logic [LANE_BITS-1:0] alu_result_r4;
  logic alu_compare_r4;
  logic [LANE_BITS-1:0] pass_data_r4;
  logic pass_cond_r4;

  logic [LANE_BITS-1:0] product_r4;
  logic saturate_r4;
  logic [LANE_BITS-1:0] result;
  logic take_result;

  // Decode the opcode, illegal words act as PASS
  assign legal = (opcode_r1 < OP_MUL) || (HAS_MUL && (opcode_r1 == OP_MUL));
  assign opcode = legal ? opcode_r1[3:0] : OP_PASS[3:0];
  assign predicate_fail = pred_en_r1 && (pred_bit != pred_sense_r1);
  assign use_result = (opcode != OP_PASS[3:0]) && !predicate_fail;

  // Operand register R2
  always_ff @(posedge gclk_r2) begin
    opcode_r2 <= opcode;
    use_r2 <= use_result;
    a_r2 <= operand_a;
    b_r2 <= operand_b;
  end

  // ALU
  spf_stripe_alu u_alu (
    .opcode(opcode_r2),
    .operand_a(a_r2),
    .operand_b(b_r2),
    .result(alu_result),
    .overflow(alu_overflow),
    .negative(alu_negative),
    .compare(alu_compare)
  );

  assign is_compare = (opcode_r2 >= OP_CMPEQ[3:0]) && (opcode_r2 <= OP_CMPLE[3:0]);
  assign is_multiply = HAS_MUL && (opcode_r2 == OP_MUL[3:0]);

  // Result register R3
  always_ff @(posedge gclk_r3) begin
    use_r3 <= use_r2;
    compare_r3 <= is_compare;
    multiply_r3 <= is_multiply;
    alu_result_r3 <= alu_result;
    alu_overflow_r3 <= alu_overflow;
    alu_negative_r3 <= alu_negative;
    alu_compare_r3 <= alu_compare;
  end

  // Saturate the ALU result
  always_comb begin
    if (!alu_overflow_r3) begin
      alu_saturated = alu_result_r3;
    end else if (alu_negative_r3) begin
      alu_saturated = MIN_Q15;
    end else begin
      alu_saturated = MAX_Q15;
    end
  end

  // Result register R4
  always_ff @(posedge gclk_r4) begin
    use_r4 <= use_r3;
    compare_r4 <= compare_r3;
    multiply_r4 <= multiply_r3;
    alu_result_r4 <= alu_saturated;
    alu_compare_r4 <= alu_compare_r3;
  end

  // Multiplier on even elements
  if (HAS_MUL) begin : g_mul
    spf_stripe_mul u_mul (
      .gclk_r2(gclk_r2),
      .gclk_r3(gclk_r3),
      .gclk_r4(gclk_r4),
      .operand_b(operand_b),
      .a_r2(a_r2),
      .b_r2(b_r2),
      .product_r4(product_r4),
      .saturate_r4(saturate_r4)
    );
  end else begin : g_no_mul
    assign product_r4 = '0;
    assign saturate_r4 = 1'b0;
  end

  // Pass-through lane, never gated
  always_ff @(posedge clk) begin
    pass_data_r2 <= pass_data_r1;
    pass_cond_r2 <= pass_cond_r1;
    pass_data_r3 <= pass_data_r2;
    pass_cond_r3 <= pass_cond_r2;
    pass_data_r4 <= pass_data_r3;
    pass_cond_r4 <= pass_cond_r3;
  end

  // Saturate the product, select the lane output
  always_comb begin
    if (multiply_r4) begin
      result = saturate_r4 ? MAX_Q15 : product_r4;
    end else begin
      result = alu_result_r4;
    end
  end

  assign take_result = enable_r4 && use_r4;

  always_ff @(posedge clk) begin
    data_r5 <= take_result ? result : pass_data_r4;
    cond_r5 <= (take_result && compare_r4) ? alu_compare_r4 : pass_cond_r4;
  end

endmodule
