// Stripe 3 to 5 miter for mutant 102

`include "stripe_pairs.svh"

// Registers of one element
`define PAIR_ELEMENT(O, M, pe) \
  assert (O.pe.opcode_r2 == M.pe.opcode_r2); \
  assert (O.pe.use_r2 == M.pe.use_r2); \
  assert (O.pe.a_r2 == M.pe.a_r2); \
  assert (O.pe.b_r2 == M.pe.b_r2); \
  assert (O.pe.use_r3 == M.pe.use_r3); \
  assert (O.pe.compare_r3 == M.pe.compare_r3); \
  assert (O.pe.multiply_r3 == M.pe.multiply_r3); \
  assert (O.pe.alu_result_r3 == M.pe.alu_result_r3); \
  assert (O.pe.alu_overflow_r3 == M.pe.alu_overflow_r3); \
  assert (O.pe.alu_negative_r3 == M.pe.alu_negative_r3); \
  assert (O.pe.alu_compare_r3 == M.pe.alu_compare_r3); \
  assert (O.pe.use_r4 == M.pe.use_r4); \
  assert (O.pe.compare_r4 == M.pe.compare_r4); \
  assert (O.pe.multiply_r4 == M.pe.multiply_r4); \
  assert (O.pe.alu_result_r4 == M.pe.alu_result_r4); \
  assert (O.pe.alu_compare_r4 == M.pe.alu_compare_r4); \
  `PAIR_PASS(O, M, pe)

`define PAIR_MUL(O, M, pe) \
  assert (O.pe.g_mul.u_mul.one_r2 == M.pe.g_mul.u_mul.one_r2); \
  assert (O.pe.g_mul.u_mul.two_r2 == M.pe.g_mul.u_mul.two_r2); \
  assert (O.pe.g_mul.u_mul.sum_r3 == M.pe.g_mul.u_mul.sum_r3); \
  assert (O.pe.g_mul.u_mul.carry_r3 == M.pe.g_mul.u_mul.carry_r3); \
  assert (O.pe.g_mul.u_mul.saturate_r3 == M.pe.g_mul.u_mul.saturate_r3); \
  assert (O.pe.g_mul.u_mul.product_r4 == M.pe.g_mul.u_mul.product_r4); \
  assert (O.pe.g_mul.u_mul.saturate_r4 == M.pe.g_mul.u_mul.saturate_r4);

`define PAIR_LANE(O, M, ctx, pe) \
  assert (O.ctx.word_r1 == M.ctx.word_r1); \
  `PAIR_SLOTS(O, M, ctx) \
  `PAIR_ELEMENT(O, M, pe)

// Every register of a stripe but cfg_valid_r1
`define PAIR_STRIPE(O, M) \
  `PAIR_ROW(O, M) \
  assert (O.enable_r1 == M.enable_r1); \
  assert (O.enable_r2 == M.enable_r2); \
  assert (O.enable_r3 == M.enable_r3); \
  assert (O.enable_r4 == M.enable_r4); \
  `PAIR_LANE(O, M, u_ctx0, u_pe0) `PAIR_MUL(O, M, u_pe0) \
  `PAIR_LANE(O, M, u_ctx1, u_pe1) \
  `PAIR_LANE(O, M, u_ctx2, u_pe2) `PAIR_MUL(O, M, u_pe2) \
  `PAIR_LANE(O, M, u_ctx3, u_pe3) \
  `PAIR_LANE(O, M, u_ctx4, u_pe4) `PAIR_MUL(O, M, u_pe4) \
  `PAIR_LANE(O, M, u_ctx5, u_pe5) \
  `PAIR_LANE(O, M, u_ctx6, u_pe6) `PAIR_MUL(O, M, u_pe6) \
  `PAIR_LANE(O, M, u_ctx7, u_pe7)

module miter (
  input logic clk, reset_request, top_rst_n, scan_en,
  input logic [4:0] in_mask, input logic [2:0] in_context,
  input logic w3_valid, w3_last, w3_cfg_valid, input logic [127:0] w3_data, input logic [7:0] w3_cond, w3_scan,
  input logic [6:0] w3_cfg_target_low, input logic [2:0] w3_cfg_slot, w3_cfg_pe, input logic [63:0] w3_cfg_data
);

  logic reset_request_q = 1'b0;
  logic rst_n;
  logic rst_sync_n;

  // Keep rst_n low for at least two cycles, as the interface requires. The
  // control run lets it pulse for a single cycle.
  always_ff @(posedge clk) reset_request_q <= reset_request;
`ifdef SINGLE_CYCLE_RESET
  assign rst_n = !reset_request;
`else
  assign rst_n = !(reset_request || reset_request_q);
`endif

  spf_reset_sync u_reset_sync (.clk, .rst_async_n(rst_n), .rst_sync_n);

  // Control groups 3 to 5
  logic [4:0] mask3; logic [3:0] mask4; logic [2:0] mask5; logic [2:0] context3, context4, context5;
  logic tile_rst_n3, tile_rst_n4, tile_rst_n5;

  spf_fabric_ctl_chain #(.STAGES(5), .MASK_BITS(5)) u_ctl_chain3 (.clk, .rst_n(top_rst_n), .rst_sync_n, .in_mask, .in_context,
    .out_mask(mask3), .out_context(context3), .tile_rst_n(tile_rst_n3));
  spf_fabric_ctl_chain #(.STAGES(5), .MASK_BITS(4)) u_ctl_chain4 (.clk, .rst_n(top_rst_n), .rst_sync_n, .in_mask(mask3[4:1]),
    .in_context(context3), .out_mask(mask4), .out_context(context4), .tile_rst_n(tile_rst_n4));
  spf_fabric_ctl_chain #(.STAGES(5), .MASK_BITS(3)) u_ctl_chain5 (.clk, .rst_n(top_rst_n), .rst_sync_n, .in_mask(mask4[3:1]),
    .in_context(context4), .out_mask(mask5), .out_context(context5), .tile_rst_n(tile_rst_n5));

  // Stripe 3, then stripes 4 and 5 once as original and once with the mutant
  logic [7:0] w3_cfg_target; assign w3_cfg_target = {1'b0, w3_cfg_target_low};
  logic e3_valid, e3_last, e3_cfg_valid; logic [127:0] e3_data; logic [7:0] e3_cond, e3_cfg_target, e3_scan;
  logic [2:0] e3_cfg_slot, e3_cfg_pe; logic [63:0] e3_cfg_data;
  logic e4o_valid, e4o_last, e4o_cfg_valid; logic [127:0] e4o_data; logic [7:0] e4o_cond, e4o_cfg_target, e4o_scan;
  logic [2:0] e4o_cfg_slot, e4o_cfg_pe; logic [63:0] e4o_cfg_data;
  logic e4m_valid, e4m_last, e4m_cfg_valid; logic [127:0] e4m_data; logic [7:0] e4m_cond, e4m_cfg_target, e4m_scan;
  logic [2:0] e4m_cfg_slot, e4m_cfg_pe; logic [63:0] e4m_cfg_data;
  logic e5o_valid, e5o_last, e5o_cfg_valid; logic [127:0] e5o_data; logic [7:0] e5o_cond, e5o_cfg_target, e5o_scan;
  logic [2:0] e5o_cfg_slot, e5o_cfg_pe; logic [63:0] e5o_cfg_data;
  logic e5m_valid, e5m_last, e5m_cfg_valid; logic [127:0] e5m_data; logic [7:0] e5m_cond, e5m_cfg_target, e5m_scan;
  logic [2:0] e5m_cfg_slot, e5m_cfg_pe; logic [63:0] e5m_cfg_data;

  spf_stripe stripe3 (.clk, .rst_n(tile_rst_n3), .scan_en, .ctl_enable(mask3[0]), .ctl_context(context3),
    .w_valid(w3_valid), .w_last(w3_last), .w_data(w3_data), .w_cond(w3_cond), .w_cfg_valid(w3_cfg_valid),
    .w_cfg_target(w3_cfg_target), .w_cfg_slot(w3_cfg_slot), .w_cfg_pe(w3_cfg_pe), .w_cfg_data(w3_cfg_data),
    .scan_in(w3_scan), .e_valid(e3_valid), .e_last(e3_last), .e_data(e3_data), .e_cond(e3_cond),
    .e_cfg_valid(e3_cfg_valid), .e_cfg_target(e3_cfg_target), .e_cfg_slot(e3_cfg_slot), .e_cfg_pe(e3_cfg_pe),
    .e_cfg_data(e3_cfg_data), .scan_out(e3_scan));

  spf_stripe stripe4_orig (.clk, .rst_n(tile_rst_n4), .scan_en, .ctl_enable(mask4[0]), .ctl_context(context4),
    .w_valid(e3_valid), .w_last(e3_last), .w_data(e3_data), .w_cond(e3_cond), .w_cfg_valid(e3_cfg_valid),
    .w_cfg_target({1'b0, e3_cfg_target[6:0]}), .w_cfg_slot(e3_cfg_slot), .w_cfg_pe(e3_cfg_pe), .w_cfg_data(e3_cfg_data),
    .scan_in(e3_scan), .e_valid(e4o_valid), .e_last(e4o_last), .e_data(e4o_data), .e_cond(e4o_cond),
    .e_cfg_valid(e4o_cfg_valid), .e_cfg_target(e4o_cfg_target), .e_cfg_slot(e4o_cfg_slot), .e_cfg_pe(e4o_cfg_pe),
    .e_cfg_data(e4o_cfg_data), .scan_out(e4o_scan));

  spf_stripe_mutant stripe4_mutant (.clk, .rst_n(tile_rst_n4), .scan_en, .ctl_enable(mask4[0]), .ctl_context(context4),
    .w_valid(e3_valid), .w_last(e3_last), .w_data(e3_data), .w_cond(e3_cond), .w_cfg_valid(e3_cfg_valid),
    .w_cfg_target({1'b0, e3_cfg_target[6:0]}), .w_cfg_slot(e3_cfg_slot), .w_cfg_pe(e3_cfg_pe), .w_cfg_data(e3_cfg_data),
    .scan_in(e3_scan), .e_valid(e4m_valid), .e_last(e4m_last), .e_data(e4m_data), .e_cond(e4m_cond),
    .e_cfg_valid(e4m_cfg_valid), .e_cfg_target(e4m_cfg_target), .e_cfg_slot(e4m_cfg_slot), .e_cfg_pe(e4m_cfg_pe),
    .e_cfg_data(e4m_cfg_data), .scan_out(e4m_scan));

  spf_stripe stripe5_orig (.clk, .rst_n(tile_rst_n5), .scan_en, .ctl_enable(mask5[0]), .ctl_context(context5),
    .w_valid(e4o_valid), .w_last(e4o_last), .w_data(e4o_data), .w_cond(e4o_cond), .w_cfg_valid(e4o_cfg_valid),
    .w_cfg_target({1'b0, e4o_cfg_target[6:0]}), .w_cfg_slot(e4o_cfg_slot), .w_cfg_pe(e4o_cfg_pe), .w_cfg_data(e4o_cfg_data),
    .scan_in(e4o_scan), .e_valid(e5o_valid), .e_last(e5o_last), .e_data(e5o_data), .e_cond(e5o_cond),
    .e_cfg_valid(e5o_cfg_valid), .e_cfg_target(e5o_cfg_target), .e_cfg_slot(e5o_cfg_slot), .e_cfg_pe(e5o_cfg_pe),
    .e_cfg_data(e5o_cfg_data), .scan_out(e5o_scan));

  spf_stripe stripe5_mutant (.clk, .rst_n(tile_rst_n5), .scan_en, .ctl_enable(mask5[0]), .ctl_context(context5),
    .w_valid(e4m_valid), .w_last(e4m_last), .w_data(e4m_data), .w_cond(e4m_cond), .w_cfg_valid(e4m_cfg_valid),
    .w_cfg_target({1'b0, e4m_cfg_target[6:0]}), .w_cfg_slot(e4m_cfg_slot), .w_cfg_pe(e4m_cfg_pe), .w_cfg_data(e4m_cfg_data),
    .scan_in(e4m_scan), .e_valid(e5m_valid), .e_last(e5m_last), .e_data(e5m_data), .e_cond(e5m_cond),
    .e_cfg_valid(e5m_cfg_valid), .e_cfg_target(e5m_cfg_target), .e_cfg_slot(e5m_cfg_slot), .e_cfg_pe(e5m_cfg_pe),
    .e_cfg_data(e5m_cfg_data), .scan_out(e5m_scan));

  // Equal east pins of stripe 5 in every step
  always_comb assert ({e5o_valid, e5o_last, e5o_data, e5o_cond, e5o_cfg_valid, e5o_cfg_target, e5o_cfg_slot, e5o_cfg_pe,
                       e5o_cfg_data, e5o_scan} ==
                      {e5m_valid, e5m_last, e5m_data, e5m_cond, e5m_cfg_valid, e5m_cfg_target, e5m_cfg_slot, e5m_cfg_pe,
                       e5m_cfg_data, e5m_scan});

`ifndef OUTPUTS_ONLY
  // Register pairing
  always_comb begin
    // The three tile resets move together, and the two copies of stripe 4
    // differ only in cfg_valid_r1 while stripe 5 is held in reset with no
    // word in stripe 3
    assert (tile_rst_n3 == tile_rst_n4 && tile_rst_n4 == tile_rst_n5);
    if (stripe4_orig.cfg_valid_r1 != stripe4_mutant.cfg_valid_r1) assert (!tile_rst_n5 && !stripe3.cfg_valid_r1);
    if (!tile_rst_n4 && stripe3.cfg_valid_r1) assert (!rst_sync_n);

    `PAIR_STRIPE(stripe4_orig, stripe4_mutant)

    `PAIR_STRIPE(stripe5_orig, stripe5_mutant)
    assert (stripe5_orig.cfg_valid_r1 == stripe5_mutant.cfg_valid_r1);
  end
`endif

  // Cut arithmetic
  always_comb begin
    `CUT_STRIPE(stripe4_orig, stripe4_mutant)
    `CUT_STRIPE(stripe5_orig, stripe5_mutant)
  end

endmodule
