// Element multiplier

module spf_stripe_mul
  import spf_pkg::*;
(
  input  logic                 gclk_r2,
  input  logic                 gclk_r3,
  input  logic                 gclk_r4,
  input  logic [LANE_BITS-1:0] operand_b,
  input  logic [LANE_BITS-1:0] a_r2,
  input  logic [LANE_BITS-1:0] b_r2,
  output logic [LANE_BITS-1:0] product_r4,
  output logic                 saturate_r4
);

  localparam int DIGITS = LANE_BITS / 2;
  localparam int WIDTH = 2 * LANE_BITS - 1;

  // Each row carries its sign bit inverted, and this constant takes back 2^16 for
  // every row. Bits 15:14 are filled per product with the rounding constant 2^14
  // plus the negation carry of the last row.
  localparam logic [WIDTH-1:0] CORRECTION = 31'h2aab_0000;

  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] one_r2;
  logic [DIGITS-1:0] two_r2;
  logic [DIGITS-1:0] negative_r2;
  logic [DIGITS:0][WIDTH-1:0] rows;
  logic [5:0][WIDTH-1:0] level1;
  logic [3:0][WIDTH-1:0] level2;
  logic [2:0][WIDTH-1:0] level3;
  logic [1:0][WIDTH-1:0] level4;
  logic saturate;
  logic [WIDTH-1:0] sum_r3;
  logic [WIDTH-1:0] carry_r3;
  logic saturate_r3;
  logic [WIDTH-1:0] total;

  function automatic logic [WIDTH-1:0] csa_sum(logic [WIDTH-1:0] x, logic [WIDTH-1:0] y, logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(logic [WIDTH-1:0] x, logic [WIDTH-1:0] y, logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Recode the multiplier into radix-4 Booth digits
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic low;
      low = (i == 0) ? 1'b0 : operand_b[2*i-1];
      one[i] = operand_b[2*i] ^ low;
      two[i] = (operand_b[2*i+1] & !operand_b[2*i] & !low) | (!operand_b[2*i+1] & operand_b[2*i] & low);
    end
  end

  always_ff @(posedge gclk_r2) begin
    one_r2 <= one;
    two_r2 <= two;
  end

  // Take the digit signs from the registered multiplier
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      negative_r2[i] = b_r2[2*i+1];
    end
  end

  // Form partial products with inverted sign bits
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic [LANE_BITS:0] magnitude;
      logic [LANE_BITS:0] partial;
      magnitude = one_r2[i] ? {a_r2[LANE_BITS-1], a_r2} : (two_r2[i] ? {a_r2, 1'b0} : '0);
      partial = magnitude ^ {(LANE_BITS+1){negative_r2[i]}};
      rows[i] = WIDTH'({!partial[LANE_BITS], partial[LANE_BITS-1:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2*i-2] = negative_r2[i-1];
      end
    end
    rows[DIGITS] = CORRECTION;
    rows[DIGITS][14] = !negative_r2[DIGITS-1];
    rows[DIGITS][15] = negative_r2[DIGITS-1];
  end

  // Compress nine rows to carry-save form
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1[2*i] = csa_sum(rows[3*i], rows[3*i+1], rows[3*i+2]);
      level1[2*i+1] = csa_carry(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      level2[2*i] = csa_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = csa_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  end

  // Flag the only overflow, -1 times -1
  assign saturate = (a_r2 == MIN_Q15) && (b_r2 == MIN_Q15);

  always_ff @(posedge gclk_r3) begin
    sum_r3 <= level4[0];
    carry_r3 <= level4[1];
    saturate_r3 <= saturate;
  end

  // Resolve the carry-save pair
  assign total = sum_r3 + carry_r3;

  always_ff @(posedge gclk_r4) begin
    product_r4 <= total[WIDTH-1:LANE_BITS-1];
    saturate_r4 <= saturate_r3;
  end

endmodule
