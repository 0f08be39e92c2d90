// Tile miter for mutant 91

`include "stripe_pairs.svh"

// Stage registers of one element, equal in rows that the original runs. A row
// that only the mutant runs reads a missing slot, whose zero word leaves the
// element unused.
`define PAIR_CTX(ctx) \
  if (orig.enable_r1) assert (orig.ctx.word_r1 == mutant.ctx.word_r1); \
  if (mutant.enable_r1 && !orig.enable_r1) assert (mutant.ctx.word_r1 == '0);

`define PAIR_R2(pe) \
  if (orig.enable_r2) assert (orig.pe.opcode_r2 == mutant.pe.opcode_r2); \
  if (orig.enable_r2) assert (orig.pe.use_r2 == mutant.pe.use_r2); \
  if (orig.enable_r2) assert (orig.pe.a_r2 == mutant.pe.a_r2); \
  if (orig.enable_r2) assert (orig.pe.b_r2 == mutant.pe.b_r2);

`define PAIR_MUL_R2(pe) \
  if (orig.enable_r2) assert (orig.pe.g_mul.u_mul.one_r2 == mutant.pe.g_mul.u_mul.one_r2); \
  if (orig.enable_r2) assert (orig.pe.g_mul.u_mul.two_r2 == mutant.pe.g_mul.u_mul.two_r2);

`define PAIR_R3(pe) \
  if (orig.enable_r3) assert (orig.pe.use_r3 == mutant.pe.use_r3); \
  if (orig.enable_r3) assert (orig.pe.compare_r3 == mutant.pe.compare_r3); \
  if (orig.enable_r3) assert (orig.pe.multiply_r3 == mutant.pe.multiply_r3); \
  if (orig.enable_r3) assert (orig.pe.alu_result_r3 == mutant.pe.alu_result_r3); \
  if (orig.enable_r3) assert (orig.pe.alu_overflow_r3 == mutant.pe.alu_overflow_r3); \
  if (orig.enable_r3) assert (orig.pe.alu_negative_r3 == mutant.pe.alu_negative_r3); \
  if (orig.enable_r3) assert (orig.pe.alu_compare_r3 == mutant.pe.alu_compare_r3);

`define PAIR_MUL_R3(pe) \
  if (orig.enable_r3) assert (orig.pe.g_mul.u_mul.sum_r3 == mutant.pe.g_mul.u_mul.sum_r3); \
  if (orig.enable_r3) assert (orig.pe.g_mul.u_mul.carry_r3 == mutant.pe.g_mul.u_mul.carry_r3); \
  if (orig.enable_r3) assert (orig.pe.g_mul.u_mul.saturate_r3 == mutant.pe.g_mul.u_mul.saturate_r3);

`define PAIR_R4(pe) \
  if (orig.enable_r4) assert (orig.pe.use_r4 == mutant.pe.use_r4); \
  if (orig.enable_r4) assert (orig.pe.compare_r4 == mutant.pe.compare_r4); \
  if (orig.enable_r4) assert (orig.pe.multiply_r4 == mutant.pe.multiply_r4); \
  if (orig.enable_r4) assert (orig.pe.alu_result_r4 == mutant.pe.alu_result_r4); \
  if (orig.enable_r4) assert (orig.pe.alu_compare_r4 == mutant.pe.alu_compare_r4);

`define PAIR_MUL_R4(pe) \
  if (orig.enable_r4) assert (orig.pe.g_mul.u_mul.product_r4 == mutant.pe.g_mul.u_mul.product_r4); \
  if (orig.enable_r4) assert (orig.pe.g_mul.u_mul.saturate_r4 == mutant.pe.g_mul.u_mul.saturate_r4);

`define UNUSED(pe, stage) \
  if (mutant.enable_r``stage && !orig.enable_r``stage) assert (!mutant.pe.use_r``stage);

`define PAIR_ELEMENT(pe) \
  `PAIR_R2(pe) `UNUSED(pe, 2) `PAIR_R3(pe) `UNUSED(pe, 3) `PAIR_R4(pe) `UNUSED(pe, 4)

`define PAIR_MUL_ELEMENT(pe) \
  `PAIR_R2(pe) `PAIR_MUL_R2(pe) `UNUSED(pe, 2) \
  `PAIR_R3(pe) `PAIR_MUL_R3(pe) `UNUSED(pe, 3) \
  `PAIR_R4(pe) `PAIR_MUL_R4(pe) `UNUSED(pe, 4)

module miter (
  input logic clk, rst_n, scan_en, ctl_enable, w_valid, w_last, w_cfg_valid,
  input logic [2:0] ctl_context,
  input logic [127:0] w_data, input logic [7:0] w_cond, w_cfg_target, scan_in,
  input logic [2:0] w_cfg_slot, w_cfg_pe, input logic [63:0] w_cfg_data
);

  logic [224:0] out_o, out_m;

  // Original and mutated tile on the same inputs
  spf_stripe orig (.clk, .rst_n, .scan_en, .ctl_enable, .ctl_context, .w_valid, .w_last, .w_data, .w_cond,
    .w_cfg_valid, .w_cfg_target, .w_cfg_slot, .w_cfg_pe, .w_cfg_data, .scan_in, .e_valid(out_o[0]),
    .e_last(out_o[1]), .e_data(out_o[129:2]), .e_cond(out_o[137:130]), .e_cfg_valid(out_o[138]),
    .e_cfg_target(out_o[146:139]), .e_cfg_slot(out_o[149:147]), .e_cfg_pe(out_o[152:150]),
    .e_cfg_data(out_o[216:153]), .scan_out(out_o[224:217]));

  spf_stripe_mutant mutant (.clk, .rst_n, .scan_en, .ctl_enable, .ctl_context, .w_valid, .w_last, .w_data, .w_cond,
    .w_cfg_valid, .w_cfg_target, .w_cfg_slot, .w_cfg_pe, .w_cfg_data, .scan_in, .e_valid(out_m[0]),
    .e_last(out_m[1]), .e_data(out_m[129:2]), .e_cond(out_m[137:130]), .e_cfg_valid(out_m[138]),
    .e_cfg_target(out_m[146:139]), .e_cfg_slot(out_m[149:147]), .e_cfg_pe(out_m[152:150]),
    .e_cfg_data(out_m[216:153]), .scan_out(out_m[224:217]));

  // Equal outputs in every step
  always_comb assert (out_o == out_m);

`ifndef OUTPUTS_ONLY
  // Register pairing
  always_comb begin
    `PAIR_ROW(orig, mutant)
    assert (orig.cfg_valid_r1 == mutant.cfg_valid_r1);

    `PAIR_SLOTS(orig, mutant, u_ctx0) `PAIR_PASS(orig, mutant, u_pe0)
    `PAIR_SLOTS(orig, mutant, u_ctx1) `PAIR_PASS(orig, mutant, u_pe1)
    `PAIR_SLOTS(orig, mutant, u_ctx2) `PAIR_PASS(orig, mutant, u_pe2)
    `PAIR_SLOTS(orig, mutant, u_ctx3) `PAIR_PASS(orig, mutant, u_pe3)
    `PAIR_SLOTS(orig, mutant, u_ctx4) `PAIR_PASS(orig, mutant, u_pe4)
    `PAIR_SLOTS(orig, mutant, u_ctx5) `PAIR_PASS(orig, mutant, u_pe5)
    `PAIR_SLOTS(orig, mutant, u_ctx6) `PAIR_PASS(orig, mutant, u_pe6)
    `PAIR_SLOTS(orig, mutant, u_ctx7) `PAIR_PASS(orig, mutant, u_pe7)

    // The mutant runs every row that the original runs
    assert (!orig.enable_r1 || mutant.enable_r1);
    assert (!orig.enable_r2 || mutant.enable_r2);
    assert (!orig.enable_r3 || mutant.enable_r3);
    assert (!orig.enable_r4 || mutant.enable_r4);

    `PAIR_CTX(u_ctx0)
    `PAIR_CTX(u_ctx1)
    `PAIR_CTX(u_ctx2)
    `PAIR_CTX(u_ctx3)
    `PAIR_CTX(u_ctx4)
    `PAIR_CTX(u_ctx5)
    `PAIR_CTX(u_ctx6)
    `PAIR_CTX(u_ctx7)

    `PAIR_MUL_ELEMENT(u_pe0)
    `PAIR_ELEMENT(u_pe1)
    `PAIR_MUL_ELEMENT(u_pe2)
    `PAIR_ELEMENT(u_pe3)
    `PAIR_MUL_ELEMENT(u_pe4)
    `PAIR_ELEMENT(u_pe5)
    `PAIR_MUL_ELEMENT(u_pe6)
    `PAIR_ELEMENT(u_pe7)
  end
`endif

  // Cut arithmetic
  always_comb begin
    `CUT_STRIPE(orig, mutant)
  end

endmodule
