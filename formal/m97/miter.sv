// Control group 6 miter for mutant 97

`include "stripe_pairs.svh"

`define ROW_VALID(S) S.valid_r1, S.valid_r2, S.valid_r3, S.valid_r4, S.valid_r5

// Gated element registers
`define PAIR_R2(O, M, pe, C) \
  if (C) begin \
    assert (O.pe.opcode_r2 == M.pe.opcode_r2); \
    assert (O.pe.use_r2 == M.pe.use_r2); \
    assert (O.pe.a_r2 == M.pe.a_r2); \
    assert (O.pe.b_r2 == M.pe.b_r2); \
  end

`define PAIR_R3(O, M, pe, C) \
  if (C) begin \
    assert (O.pe.use_r3 == M.pe.use_r3); \
    assert (O.pe.compare_r3 == M.pe.compare_r3); \
    assert (O.pe.multiply_r3 == M.pe.multiply_r3); \
    assert (O.pe.alu_result_r3 == M.pe.alu_result_r3); \
    assert (O.pe.alu_overflow_r3 == M.pe.alu_overflow_r3); \
    assert (O.pe.alu_negative_r3 == M.pe.alu_negative_r3); \
    assert (O.pe.alu_compare_r3 == M.pe.alu_compare_r3); \
  end

`define PAIR_R4(O, M, pe, C) \
  if (C) begin \
    assert (O.pe.use_r4 == M.pe.use_r4); \
    assert (O.pe.compare_r4 == M.pe.compare_r4); \
    assert (O.pe.multiply_r4 == M.pe.multiply_r4); \
    assert (O.pe.alu_result_r4 == M.pe.alu_result_r4); \
    assert (O.pe.alu_compare_r4 == M.pe.alu_compare_r4); \
  end

`define PAIR_MUL(O, M, pe, C2, C3, C4) \
  if (C2) begin \
    assert (O.pe.g_mul.u_mul.one_r2 == M.pe.g_mul.u_mul.one_r2); \
    assert (O.pe.g_mul.u_mul.two_r2 == M.pe.g_mul.u_mul.two_r2); \
  end \
  if (C3) begin \
    assert (O.pe.g_mul.u_mul.sum_r3 == M.pe.g_mul.u_mul.sum_r3); \
    assert (O.pe.g_mul.u_mul.carry_r3 == M.pe.g_mul.u_mul.carry_r3); \
    assert (O.pe.g_mul.u_mul.saturate_r3 == M.pe.g_mul.u_mul.saturate_r3); \
  end \
  if (C4) begin \
    assert (O.pe.g_mul.u_mul.product_r4 == M.pe.g_mul.u_mul.product_r4); \
    assert (O.pe.g_mul.u_mul.saturate_r4 == M.pe.g_mul.u_mul.saturate_r4); \
  end

// Lane registers by stage
`define PAIR_LANE(O, M, pe, C2, C3, C4, C5) \
  if (C2) assert ({O.pe.pass_data_r2, O.pe.pass_cond_r2} == {M.pe.pass_data_r2, M.pe.pass_cond_r2}); \
  if (C3) assert ({O.pe.pass_data_r3, O.pe.pass_cond_r3} == {M.pe.pass_data_r3, M.pe.pass_cond_r3}); \
  if (C4) assert ({O.pe.pass_data_r4, O.pe.pass_cond_r4} == {M.pe.pass_data_r4, M.pe.pass_cond_r4}); \
  if (C5) assert ({O.pe.data_r5, O.pe.cond_r5} == {M.pe.data_r5, M.pe.cond_r5});

// Every element of a stripe, E1 to E4 the conditions of the gated stages
// and V2 to V5 those of the lane registers
`define PAIR_ELEMENTS(O, M, E1, E2, E3, E4, V2, V3, V4, V5) \
  `PAIR_ELEMENT(O, M, u_ctx0, u_pe0, E1, E2, E3, E4, V2, V3, V4, V5) `PAIR_MUL(O, M, u_pe0, E2, E3, E4) \
  `PAIR_ELEMENT(O, M, u_ctx1, u_pe1, E1, E2, E3, E4, V2, V3, V4, V5) \
  `PAIR_ELEMENT(O, M, u_ctx2, u_pe2, E1, E2, E3, E4, V2, V3, V4, V5) `PAIR_MUL(O, M, u_pe2, E2, E3, E4) \
  `PAIR_ELEMENT(O, M, u_ctx3, u_pe3, E1, E2, E3, E4, V2, V3, V4, V5) \
  `PAIR_ELEMENT(O, M, u_ctx4, u_pe4, E1, E2, E3, E4, V2, V3, V4, V5) `PAIR_MUL(O, M, u_pe4, E2, E3, E4) \
  `PAIR_ELEMENT(O, M, u_ctx5, u_pe5, E1, E2, E3, E4, V2, V3, V4, V5) \
  `PAIR_ELEMENT(O, M, u_ctx6, u_pe6, E1, E2, E3, E4, V2, V3, V4, V5) `PAIR_MUL(O, M, u_pe6, E2, E3, E4) \
  `PAIR_ELEMENT(O, M, u_ctx7, u_pe7, E1, E2, E3, E4, V2, V3, V4, V5)

`define PAIR_ELEMENT(O, M, ctx, pe, E1, E2, E3, E4, V2, V3, V4, V5) \
  `PAIR_SLOTS(O, M, ctx) \
  if (E1) assert (O.ctx.word_r1 == M.ctx.word_r1); \
  `PAIR_R2(O, M, pe, E2) `PAIR_R3(O, M, pe, E3) `PAIR_R4(O, M, pe, E4) \
  `PAIR_LANE(O, M, pe, V2, V3, V4, V5)

// Registers equal in every cycle
`define PAIR_CONFIG(O, M) \
  assert (O.cfg_valid_r1 == M.cfg_valid_r1); \
  assert (O.cfg_target_r1 == M.cfg_target_r1); \
  assert (O.cfg_slot_r1 == M.cfg_slot_r1); \
  assert (O.cfg_pe_r1 == M.cfg_pe_r1); \
  assert (O.cfg_data_r1 == M.cfg_data_r1); \
  assert (O.write_valid_r1 == M.write_valid_r1); \
  assert (O.write_word_r1 == M.write_word_r1); \
  assert (O.ctl_context_q == M.ctl_context_q); \
  assert ({O.valid_r1, O.valid_r2, O.valid_r3, O.valid_r4, O.valid_r5} == \
          {M.valid_r1, M.valid_r2, M.valid_r3, M.valid_r4, M.valid_r5}); \
  assert ({O.last_r1, O.last_r2, O.last_r3, O.last_r4, O.last_r5} == \
          {M.last_r1, M.last_r2, M.last_r3, M.last_r4, M.last_r5});

module miter (
  input logic clk, rst_n, scan_en, row_issue, credit_return, row_read,
  input logic [7:0] next_mask, input logic [2:0] next_context,
  input logic [1:0] in_mask6, input logic [2:0] in_context6,
  input logic [127:0] row_data, input logic row_last,
  input logic w_cfg_valid, input logic [7:0] w_cfg_target, input logic [2:0] w_cfg_slot, w_cfg_pe,
  input logic [63:0] w_cfg_data,
  input logic w6_last, input logic [127:0] w6_data, input logic [7:0] w6_cond, w6_scan, w6_free_valid
);

  logic rst_sync_n;
  logic top_rst_n;
  logic [3:0] release_q;

  // Synchronize a free rst_n and hold the top in reset four cycles longer
  // The proof needs no part of the interface's reset rule, so a pulse of a
  // single cycle is allowed as well.
  top_reset u_top_reset (.clk, .rst_n, .rst_sync_n, .top_rst_n);
  assign release_q = u_top_reset.release_q;

  // Control groups 0 to 5
  logic [7:0] mask0; logic [6:0] mask1; logic [5:0] mask2; logic [4:0] mask3; logic [3:0] mask4; logic [2:0] mask5;
  logic [2:0] context0, context1, context2, context3, context4, context5;
  logic [5:0] tile_rst_n;

  spf_fabric_ctl_chain #(.STAGES(1), .MASK_BITS(8)) u_ctl_chain0 (.clk, .rst_n(top_rst_n), .rst_sync_n,
    .in_mask(next_mask), .in_context(next_context), .out_mask(mask0), .out_context(context0), .tile_rst_n(tile_rst_n[0]));
  spf_fabric_ctl_chain #(.STAGES(5), .MASK_BITS(7)) u_ctl_chain1 (.clk, .rst_n(top_rst_n), .rst_sync_n,
    .in_mask(mask0[7:1]), .in_context(context0), .out_mask(mask1), .out_context(context1), .tile_rst_n(tile_rst_n[1]));
  spf_fabric_ctl_chain #(.STAGES(5), .MASK_BITS(6)) u_ctl_chain2 (.clk, .rst_n(top_rst_n), .rst_sync_n,
    .in_mask(mask1[6:1]), .in_context(context1), .out_mask(mask2), .out_context(context2), .tile_rst_n(tile_rst_n[2]));
  spf_fabric_ctl_chain #(.STAGES(5), .MASK_BITS(5)) u_ctl_chain3 (.clk, .rst_n(top_rst_n), .rst_sync_n,
    .in_mask(mask2[5:1]), .in_context(context2), .out_mask(mask3), .out_context(context3), .tile_rst_n(tile_rst_n[3]));
  spf_fabric_ctl_chain #(.STAGES(5), .MASK_BITS(4)) u_ctl_chain4 (.clk, .rst_n(top_rst_n), .rst_sync_n,
    .in_mask(mask3[4:1]), .in_context(context3), .out_mask(mask4), .out_context(context4), .tile_rst_n(tile_rst_n[4]));
  spf_fabric_ctl_chain #(.STAGES(5), .MASK_BITS(3)) u_ctl_chain5 (.clk, .rst_n(top_rst_n), .rst_sync_n,
    .in_mask(mask4[3:1]), .in_context(context4), .out_mask(mask5), .out_context(context5), .tile_rst_n(tile_rst_n[5]));

  // Control groups 6 and 7, original and mutant
  logic [1:0] mask6_orig, mask6_mutant;
  logic mask7_orig, mask7_mutant;
  logic [2:0] context6_orig, context6_mutant, context7_orig, context7_mutant;
  logic tile_rst_n6_orig, tile_rst_n6_mutant, tile_rst_n7_orig, tile_rst_n7_mutant;

  spf_fabric_ctl_chain #(.STAGES(5), .MASK_BITS(2)) chain6_orig (.clk, .rst_n(top_rst_n), .rst_sync_n,
    .in_mask(in_mask6), .in_context(in_context6), .out_mask(mask6_orig), .out_context(context6_orig),
    .tile_rst_n(tile_rst_n6_orig));
  spf_fabric_ctl_chain_mutant #(.STAGES(5), .MASK_BITS(2)) chain6_mutant (.clk, .rst_n(top_rst_n), .rst_sync_n,
    .in_mask(in_mask6), .in_context(in_context6), .out_mask(mask6_mutant), .out_context(context6_mutant),
    .tile_rst_n(tile_rst_n6_mutant));
  spf_fabric_ctl_chain #(.STAGES(5), .MASK_BITS(1)) chain7_orig (.clk, .rst_n(top_rst_n), .rst_sync_n,
    .in_mask(mask6_orig[1]), .in_context(context6_orig), .out_mask(mask7_orig), .out_context(context7_orig),
    .tile_rst_n(tile_rst_n7_orig));
  spf_fabric_ctl_chain #(.STAGES(5), .MASK_BITS(1)) chain7_mutant (.clk, .rst_n(top_rst_n), .rst_sync_n,
    .in_mask(mask6_mutant[1]), .in_context(context6_mutant), .out_mask(mask7_mutant), .out_context(context7_mutant),
    .tile_rst_n(tile_rst_n7_mutant));

  // Feeder and stripes 0 to 5
  // Only their row valid bits and the configuration chain reach stripe 6, so
  // the rest of their logic is removed before the proof.
  logic [6:0] valid, last;
  logic [6:0][127:0] data;
  logic [6:0][7:0] cond, scan;
  logic [6:0] cfg_valid;
  logic [6:0][7:0] cfg_target;
  logic [6:0][2:0] cfg_slot, cfg_pe;
  logic [6:0][63:0] cfg_data;
  logic credit_available;
  logic [7:0] rows_issued;

  spf_fabric_feeder u_feeder (.clk, .rst_n(top_rst_n), .row_issue, .row_data, .row_last, .credit_return,
    .credit_available, .rows_issued, .w_valid(valid[0]), .w_last(last[0]), .w_data(data[0]), .w_cond(cond[0]));

  assign scan[0] = '0;
  assign cfg_valid[0] = w_cfg_valid;
  assign cfg_target[0] = w_cfg_target;
  assign cfg_slot[0] = w_cfg_slot;
  assign cfg_pe[0] = w_cfg_pe;
  assign cfg_data[0] = w_cfg_data;

  logic [5:0] ctl_enable;
  logic [5:0][2:0] ctl_context;
  assign ctl_enable = {mask5[0], mask4[0], mask3[0], mask2[0], mask1[0], mask0[0]};
  assign ctl_context = {context5, context4, context3, context2, context1, context0};

  for (genvar s = 0; s < 6; s++) begin : g_west
    logic [7:0] target;
    assign target = (s == 0) ? cfg_target[s] : {1'b0, cfg_target[s][6:0]};

    spf_stripe u_stripe (.clk, .rst_n(tile_rst_n[s]), .scan_en, .ctl_enable(ctl_enable[s]),
      .ctl_context(ctl_context[s]), .w_valid(valid[s]), .w_last(last[s]), .w_data(data[s]), .w_cond(cond[s]),
      .w_cfg_valid(cfg_valid[s]), .w_cfg_target(target), .w_cfg_slot(cfg_slot[s]), .w_cfg_pe(cfg_pe[s]),
      .w_cfg_data(cfg_data[s]), .scan_in(scan[s]), .e_valid(valid[s+1]), .e_last(last[s+1]), .e_data(data[s+1]),
      .e_cond(cond[s+1]), .e_cfg_valid(cfg_valid[s+1]), .e_cfg_target(cfg_target[s+1]),
      .e_cfg_slot(cfg_slot[s+1]), .e_cfg_pe(cfg_pe[s+1]), .e_cfg_data(cfg_data[s+1]), .scan_out(scan[s+1]));
  end

  // Take the row of stripe 6 from free inputs
  // Its valid bit comes from stripe 5, so that every row was issued by the
  // feeder. The control run takes it from a free input instead.
  logic w6_valid;
`ifdef FREE_ROWS
  assign w6_valid = w6_free_valid;
`else
  assign w6_valid = valid[6];
`endif

  logic e6o_valid, e6o_last, e6o_cfg_valid; logic [127:0] e6o_data; logic [7:0] e6o_cond, e6o_cfg_target, e6o_scan;
  logic [2:0] e6o_cfg_slot, e6o_cfg_pe; logic [63:0] e6o_cfg_data;
  logic e6m_valid, e6m_last, e6m_cfg_valid; logic [127:0] e6m_data; logic [7:0] e6m_cond, e6m_cfg_target, e6m_scan;
  logic [2:0] e6m_cfg_slot, e6m_cfg_pe; logic [63:0] e6m_cfg_data;
  logic e7o_valid, e7o_last; logic [127:0] e7o_data; logic [7:0] e7o_cond, e7o_scan;
  logic e7m_valid, e7m_last; logic [127:0] e7m_data; logic [7:0] e7m_cond, e7m_scan;

  spf_stripe stripe6_orig (.clk, .rst_n(tile_rst_n6_orig), .scan_en, .ctl_enable(mask6_orig[0]),
    .ctl_context(context6_orig), .w_valid(w6_valid), .w_last(w6_last), .w_data(w6_data), .w_cond(w6_cond),
    .w_cfg_valid(cfg_valid[6]), .w_cfg_target({1'b0, cfg_target[6][6:0]}), .w_cfg_slot(cfg_slot[6]),
    .w_cfg_pe(cfg_pe[6]), .w_cfg_data(cfg_data[6]), .scan_in(w6_scan), .e_valid(e6o_valid), .e_last(e6o_last),
    .e_data(e6o_data), .e_cond(e6o_cond), .e_cfg_valid(e6o_cfg_valid), .e_cfg_target(e6o_cfg_target),
    .e_cfg_slot(e6o_cfg_slot), .e_cfg_pe(e6o_cfg_pe), .e_cfg_data(e6o_cfg_data), .scan_out(e6o_scan));

  spf_stripe stripe6_mutant (.clk, .rst_n(tile_rst_n6_mutant), .scan_en, .ctl_enable(mask6_mutant[0]),
    .ctl_context(context6_mutant), .w_valid(w6_valid), .w_last(w6_last), .w_data(w6_data), .w_cond(w6_cond),
    .w_cfg_valid(cfg_valid[6]), .w_cfg_target({1'b0, cfg_target[6][6:0]}), .w_cfg_slot(cfg_slot[6]),
    .w_cfg_pe(cfg_pe[6]), .w_cfg_data(cfg_data[6]), .scan_in(w6_scan), .e_valid(e6m_valid), .e_last(e6m_last),
    .e_data(e6m_data), .e_cond(e6m_cond), .e_cfg_valid(e6m_cfg_valid), .e_cfg_target(e6m_cfg_target),
    .e_cfg_slot(e6m_cfg_slot), .e_cfg_pe(e6m_cfg_pe), .e_cfg_data(e6m_cfg_data), .scan_out(e6m_scan));

  // Stripes 6 and 7, original and mutant
  spf_stripe stripe7_orig (.clk, .rst_n(tile_rst_n7_orig), .scan_en, .ctl_enable(mask7_orig),
    .ctl_context(context7_orig), .w_valid(e6o_valid), .w_last(e6o_last), .w_data(e6o_data), .w_cond(e6o_cond),
    .w_cfg_valid(e6o_cfg_valid), .w_cfg_target({1'b0, e6o_cfg_target[6:0]}), .w_cfg_slot(e6o_cfg_slot),
    .w_cfg_pe(e6o_cfg_pe), .w_cfg_data(e6o_cfg_data), .scan_in(e6o_scan), .e_valid(e7o_valid), .e_last(e7o_last),
    .e_data(e7o_data), .e_cond(e7o_cond), .e_cfg_valid(), .e_cfg_target(), .e_cfg_slot(), .e_cfg_pe(),
    .e_cfg_data(), .scan_out(e7o_scan));

  spf_stripe stripe7_mutant (.clk, .rst_n(tile_rst_n7_mutant), .scan_en, .ctl_enable(mask7_mutant),
    .ctl_context(context7_mutant), .w_valid(e6m_valid), .w_last(e6m_last), .w_data(e6m_data), .w_cond(e6m_cond),
    .w_cfg_valid(e6m_cfg_valid), .w_cfg_target({1'b0, e6m_cfg_target[6:0]}), .w_cfg_slot(e6m_cfg_slot),
    .w_cfg_pe(e6m_cfg_pe), .w_cfg_data(e6m_cfg_data), .scan_in(e6m_scan), .e_valid(e7m_valid), .e_last(e7m_last),
    .e_data(e7m_data), .e_cond(e7m_cond), .e_cfg_valid(), .e_cfg_target(), .e_cfg_slot(), .e_cfg_pe(),
    .e_cfg_data(), .scan_out(e7m_scan));

  // Output buffer logic
  logic write_orig, write_mutant, read_orig, read_mutant, available_orig, available_mutant;
  logic last_orig, last_mutant;
  logic [5:0] write_address_orig, write_address_mutant, read_address_orig, read_address_mutant;
  logic [127:0] write_data_orig, write_data_mutant;
  logic [7:0] read_cond_orig, read_cond_mutant;

  spf_fabric_outbuf outbuf_orig (.clk, .rst_n(top_rst_n), .e_valid(e7o_valid), .e_last(e7o_last), .e_data(e7o_data),
    .e_cond(e7o_cond), .mem_write_enable(write_orig), .mem_write_address(write_address_orig),
    .mem_write_data(write_data_orig), .mem_read_enable(read_orig), .mem_read_address(read_address_orig),
    .row_available(available_orig), .row_read, .read_cond(read_cond_orig), .read_last(last_orig));

  spf_fabric_outbuf outbuf_mutant (.clk, .rst_n(top_rst_n), .e_valid(e7m_valid), .e_last(e7m_last),
    .e_data(e7m_data), .e_cond(e7m_cond), .mem_write_enable(write_mutant), .mem_write_address(write_address_mutant),
    .mem_write_data(write_data_mutant), .mem_read_enable(read_mutant), .mem_read_address(read_address_mutant),
    .row_available(available_mutant), .row_read, .read_cond(read_cond_mutant), .read_last(last_mutant));

  // Compare the outputs in every step
  // The write data only counts when the buffer memory is written, since the
  // macro stores nothing else.
  always_comb begin
    assert (e7o_scan == e7m_scan);
    assert ({write_orig, write_address_orig, read_orig, read_address_orig, available_orig, read_cond_orig, last_orig} ==
            {write_mutant, write_address_mutant, read_mutant, read_address_mutant, available_mutant, read_cond_mutant,
             last_mutant});
    if (write_orig) assert (write_data_orig == write_data_mutant);
  end

`ifndef OUTPUTS_ONLY
  // Empty fabric
  logic rows_clear;
  assign rows_clear = ({valid[0], `ROW_VALID(g_west[0].u_stripe), `ROW_VALID(g_west[1].u_stripe),
                        `ROW_VALID(g_west[2].u_stripe), `ROW_VALID(g_west[3].u_stripe), `ROW_VALID(g_west[4].u_stripe),
                        `ROW_VALID(g_west[5].u_stripe), `ROW_VALID(stripe6_orig), `ROW_VALID(stripe7_orig)} == '0);

  // Register pairing
  always_comb begin
    // Reset order
    // The tiles leave reset three cycles before the top, with the feeder
    // still held, so no row enters in between.
    for (int i = 1; i < 4; i++) begin
      if (release_q[i]) assert (release_q[i-1]);
    end
    assert (tile_rst_n == {6{release_q[0]}});
    assert ({tile_rst_n6_orig, tile_rst_n6_mutant, tile_rst_n7_orig, tile_rst_n7_mutant} == {4{release_q[0]}});
    if (!top_rst_n && release_q[0]) assert (rows_clear);

    // Control group 6
    // Register 1 differs only in an empty fabric, and the held bit then
    // travels ahead of an empty row.
    assert (chain6_orig.context_q == chain6_mutant.context_q);
    assert (chain6_orig.mask_q[0] == chain6_mutant.mask_q[0]);
    if (chain6_orig.mask_q[1] != chain6_mutant.mask_q[1]) assert (rows_clear);
    if (chain6_orig.mask_q[2] != chain6_mutant.mask_q[2]) assert (!g_west[5].u_stripe.valid_r2);
    if (chain6_orig.mask_q[3] != chain6_mutant.mask_q[3]) assert (!g_west[5].u_stripe.valid_r3);
    if (chain6_orig.mask_q[4] != chain6_mutant.mask_q[4]) assert (!g_west[5].u_stripe.valid_r4);

    // Control group 7
    assert (chain7_orig.context_q == chain7_mutant.context_q);
    if (chain7_orig.mask_q[0] != chain7_mutant.mask_q[0]) assert (!w6_valid);
    if (chain7_orig.mask_q[1] != chain7_mutant.mask_q[1]) assert (!stripe6_orig.valid_r1);
    if (chain7_orig.mask_q[2] != chain7_mutant.mask_q[2]) assert (!stripe6_orig.valid_r2);
    if (chain7_orig.mask_q[3] != chain7_mutant.mask_q[3]) assert (!stripe6_orig.valid_r3);
    if (chain7_orig.mask_q[4] != chain7_mutant.mask_q[4]) assert (!stripe6_orig.valid_r4);

    // Stripe 6
    `PAIR_CONFIG(stripe6_orig, stripe6_mutant)
    assert ({stripe6_orig.data_r1, stripe6_orig.cond_r1} == {stripe6_mutant.data_r1, stripe6_mutant.cond_r1});
    if (stripe6_orig.ctl_enable_q != stripe6_mutant.ctl_enable_q) assert (!w6_valid);
    if (stripe6_orig.enable_r1 != stripe6_mutant.enable_r1) assert (!stripe6_orig.valid_r1);
    if (stripe6_orig.enable_r2 != stripe6_mutant.enable_r2) assert (!stripe6_orig.valid_r2);
    if (stripe6_orig.enable_r3 != stripe6_mutant.enable_r3) assert (!stripe6_orig.valid_r3);
    if (stripe6_orig.enable_r4 != stripe6_mutant.enable_r4) assert (!stripe6_orig.valid_r4);
    `PAIR_ELEMENTS(stripe6_orig, stripe6_mutant,
      stripe6_orig.enable_r1 && stripe6_mutant.enable_r1, stripe6_orig.enable_r2 && stripe6_mutant.enable_r2,
      stripe6_orig.enable_r3 && stripe6_mutant.enable_r3, stripe6_orig.enable_r4 && stripe6_mutant.enable_r4,
      1'b1, 1'b1, 1'b1, stripe6_orig.valid_r5)

    // Stripe 7, whose empty rows may carry other data
    `PAIR_CONFIG(stripe7_orig, stripe7_mutant)
    if (stripe7_orig.valid_r1) assert ({stripe7_orig.data_r1, stripe7_orig.cond_r1} ==
                                       {stripe7_mutant.data_r1, stripe7_mutant.cond_r1});
    if (stripe7_orig.ctl_enable_q != stripe7_mutant.ctl_enable_q) assert (!stripe6_orig.valid_r5);
    if (stripe7_orig.enable_r1 != stripe7_mutant.enable_r1) assert (!stripe7_orig.valid_r1);
    if (stripe7_orig.enable_r2 != stripe7_mutant.enable_r2) assert (!stripe7_orig.valid_r2);
    if (stripe7_orig.enable_r3 != stripe7_mutant.enable_r3) assert (!stripe7_orig.valid_r3);
    if (stripe7_orig.enable_r4 != stripe7_mutant.enable_r4) assert (!stripe7_orig.valid_r4);
    `PAIR_ELEMENTS(stripe7_orig, stripe7_mutant,
      stripe7_orig.enable_r1 && stripe7_mutant.enable_r1,
      stripe7_orig.enable_r2 && stripe7_mutant.enable_r2 && stripe7_orig.valid_r2,
      stripe7_orig.enable_r3 && stripe7_mutant.enable_r3 && stripe7_orig.valid_r3,
      stripe7_orig.enable_r4 && stripe7_mutant.enable_r4 && stripe7_orig.valid_r4,
      stripe7_orig.valid_r2, stripe7_orig.valid_r3, stripe7_orig.valid_r4, stripe7_orig.valid_r5)

    // Output buffer
    assert (outbuf_orig.capture_valid == outbuf_mutant.capture_valid);
    assert (outbuf_orig.capture_last == outbuf_mutant.capture_last);
    if (outbuf_orig.capture_valid) assert ({outbuf_orig.capture_data, outbuf_orig.capture_cond} ==
                                           {outbuf_mutant.capture_data, outbuf_mutant.capture_cond});
    assert ({outbuf_orig.write_pointer, outbuf_orig.read_pointer, outbuf_orig.stored} ==
            {outbuf_mutant.write_pointer, outbuf_mutant.read_pointer, outbuf_mutant.stored});
    assert (outbuf_orig.last_mem == outbuf_mutant.last_mem);
    for (int i = 0; i < 64; i++) assert (outbuf_orig.cond_mem[i] == outbuf_mutant.cond_mem[i]);
  end
`endif

  // Cut arithmetic
  always_comb begin
    `CUT_STRIPE(stripe6_orig, stripe6_mutant)
    `CUT_STRIPE(stripe7_orig, stripe7_mutant)
  end

endmodule
