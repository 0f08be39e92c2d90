// Element ALU

module spf_stripe_alu
  import spf_pkg::*;
(
  input  logic [3:0]           opcode,
  input  logic [LANE_BITS-1:0] operand_a,
  input  logic [LANE_BITS-1:0] operand_b,
  output logic [LANE_BITS-1:0] result,
  output logic                 overflow,
  output logic                 negative,
  output logic                 compare
);

  logic signed [LANE_BITS-1:0] a;
  logic [3:0] shift;
  logic [LANE_BITS:0] sum;
  logic [LANE_BITS:0] difference;
  logic sum_overflow;
  logic difference_overflow;
  logic less;
  logic equal;
  logic [LANE_BITS-1:0] same;
  logic [LANE_BITS-1:0] uniform;
  logic shl_overflow;

  assign a = operand_a;
  assign shift = operand_b[3:0];

  // Add and subtract one bit wider
  assign sum = {operand_a[LANE_BITS-1], operand_a} + {operand_b[LANE_BITS-1], operand_b};
  assign difference = {operand_a[LANE_BITS-1], operand_a} - {operand_b[LANE_BITS-1], operand_b};
  assign sum_overflow = (sum[LANE_BITS] != sum[LANE_BITS-1]);
  assign difference_overflow = (difference[LANE_BITS] != difference[LANE_BITS-1]);

  // Compare
  assign less = difference[LANE_BITS];
  assign equal = (operand_a == operand_b);

  // Find the shift-left overflow without waiting for the shifter
  assign same = ~(operand_a ^ {LANE_BITS{operand_a[LANE_BITS-1]}});

  always_comb begin
    for (int k = 0; k < LANE_BITS; k++) begin
      uniform[k] = &(same | ({LANE_BITS{1'b1}} >> (k + 1)));
    end
  end

  assign shl_overflow = !uniform[shift];

  // Select the unsaturated result
  always_comb begin
    case (opcode)
      OP_ADD[3:0]: result = sum[LANE_BITS-1:0];
      OP_SUB[3:0]: result = difference[LANE_BITS-1:0];
      OP_MIN[3:0]: result = less ? operand_a : operand_b;
      OP_MAX[3:0]: result = less ? operand_b : operand_a;
      OP_SHL[3:0]: result = operand_a << shift;
      OP_SHR[3:0]: result = a >>> shift;
      OP_AND[3:0]: result = operand_a & operand_b;
      OP_OR[3:0]: result = operand_a | operand_b;
      OP_XOR[3:0]: result = operand_a ^ operand_b;
      OP_MOV[3:0]: result = operand_a;
      default: result = operand_a;
    endcase
  end

  // Flag saturation for the next stage
  always_comb begin
    case (opcode)
      OP_ADD[3:0]: overflow = sum_overflow;
      OP_SUB[3:0]: overflow = difference_overflow;
      OP_SHL[3:0]: overflow = shl_overflow;
      default: overflow = 1'b0;
    endcase
  end

  always_comb begin
    case (opcode)
      OP_ADD[3:0]: negative = sum[LANE_BITS];
      OP_SUB[3:0]: negative = difference[LANE_BITS];
      default: negative = operand_a[LANE_BITS-1];
    endcase
  end

  always_comb begin
    case (opcode)
      OP_CMPEQ[3:0]: compare = equal;
      OP_CMPNE[3:0]: compare = !equal;
      OP_CMPLT[3:0]: compare = less;
      default: compare = less || equal;
    endcase
  end

endmodule
