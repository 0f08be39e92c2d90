// Stanchion-SPF package

package spf_pkg;

  // Fabric sizes
  localparam int CONTEXTS = 6;
  localparam int CTX_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1;
  localparam int LANES = 8;
  localparam int STRIPES = 8;
  localparam int LANE_BITS = 16;
  localparam int ROW_BITS = LANES * LANE_BITS;

  // Q1.15 limits
  localparam logic [LANE_BITS-1:0] MAX_Q15 = 16'h7fff;
  localparam logic [LANE_BITS-1:0] MIN_Q15 = 16'h8000;

  // Configuration chain widths
  localparam int CFG_BITS = 64;
  localparam int CFG_TARGET_BITS = STRIPES;
  localparam int CFG_SLOT_BITS = 3;
  localparam int CFG_PE_BITS = 3;

  // Configuration word fields
  localparam int IMM_LSB = 0;
  localparam int IMM_MSB = 15;
  localparam int OPCODE_LSB = 16;
  localparam int OPCODE_MSB = 20;
  localparam int SRC_A_LSB = 21;
  localparam int SRC_A_MSB = 23;
  localparam int SRC_B_LSB = 24;
  localparam int SRC_B_MSB = 26;
  localparam int B_IMM_BIT = 27;
  localparam int PRED_SRC_LSB = 28;
  localparam int PRED_SRC_MSB = 30;
  localparam int PRED_EN_BIT = 31;
  localparam int PRED_SENSE_BIT = 32;

  // Bits 63:33 are reserved and never stored
  localparam int WORD_BITS = PRED_SENSE_BIT + 1;

  // Opcodes
  localparam int OPCODE_BITS = OPCODE_MSB - OPCODE_LSB + 1;
  localparam logic [OPCODE_BITS-1:0] OP_PASS = 5'd0;
  localparam logic [OPCODE_BITS-1:0] OP_MOV = 5'd1;
  localparam logic [OPCODE_BITS-1:0] OP_ADD = 5'd2;
  localparam logic [OPCODE_BITS-1:0] OP_SUB = 5'd3;
  localparam logic [OPCODE_BITS-1:0] OP_MIN = 5'd4;
  localparam logic [OPCODE_BITS-1:0] OP_MAX = 5'd5;
  localparam logic [OPCODE_BITS-1:0] OP_SHL = 5'd6;
  localparam logic [OPCODE_BITS-1:0] OP_SHR = 5'd7;
  localparam logic [OPCODE_BITS-1:0] OP_AND = 5'd8;
  localparam logic [OPCODE_BITS-1:0] OP_OR = 5'd9;
  localparam logic [OPCODE_BITS-1:0] OP_XOR = 5'd10;
  localparam logic [OPCODE_BITS-1:0] OP_CMPEQ = 5'd11;
  localparam logic [OPCODE_BITS-1:0] OP_CMPNE = 5'd12;
  localparam logic [OPCODE_BITS-1:0] OP_CMPLT = 5'd13;
  localparam logic [OPCODE_BITS-1:0] OP_CMPLE = 5'd14;
  localparam logic [OPCODE_BITS-1:0] OP_MUL = 5'd15;

  // Stored part of a configuration word
  typedef struct packed {
    logic pred_sense;
    logic pred_en;
    logic [PRED_SRC_MSB-PRED_SRC_LSB:0] pred_src;
    logic b_imm;
    logic [SRC_B_MSB-SRC_B_LSB:0] src_b;
    logic [SRC_A_MSB-SRC_A_LSB:0] src_a;
    logic [OPCODE_BITS-1:0] opcode;
    logic [IMM_MSB-IMM_LSB:0] imm;
  } word_t;

endpackage
