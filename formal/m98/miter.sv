// Stripe 6 slot-write miter for mutant 98

`include "stripe_pairs.svh"

// Gated element registers
`define PAIR_GATED(O, M, ctx, pe) \
  if (O.enable_r1) assert (O.ctx.word_r1 == M.ctx.word_r1); \
  if (O.enable_r2) assert ({O.pe.opcode_r2, O.pe.use_r2, O.pe.a_r2, O.pe.b_r2} == \
                           {M.pe.opcode_r2, M.pe.use_r2, M.pe.a_r2, M.pe.b_r2}); \
  if (O.enable_r3) assert ({O.pe.use_r3, O.pe.compare_r3, O.pe.multiply_r3, O.pe.alu_result_r3, O.pe.alu_overflow_r3, \
                            O.pe.alu_negative_r3, O.pe.alu_compare_r3} == \
                           {M.pe.use_r3, M.pe.compare_r3, M.pe.multiply_r3, M.pe.alu_result_r3, M.pe.alu_overflow_r3, \
                            M.pe.alu_negative_r3, M.pe.alu_compare_r3}); \
  if (O.enable_r4) assert ({O.pe.use_r4, O.pe.compare_r4, O.pe.multiply_r4, O.pe.alu_result_r4, O.pe.alu_compare_r4} == \
                           {M.pe.use_r4, M.pe.compare_r4, M.pe.multiply_r4, M.pe.alu_result_r4, M.pe.alu_compare_r4}); \
  `PAIR_PASS(O, M, pe)

`define PAIR_GATED_MUL(O, M, pe) \
  if (O.enable_r2) assert ({O.pe.g_mul.u_mul.one_r2, O.pe.g_mul.u_mul.two_r2} == \
                           {M.pe.g_mul.u_mul.one_r2, M.pe.g_mul.u_mul.two_r2}); \
  if (O.enable_r3) assert ({O.pe.g_mul.u_mul.sum_r3, O.pe.g_mul.u_mul.carry_r3, O.pe.g_mul.u_mul.saturate_r3} == \
                           {M.pe.g_mul.u_mul.sum_r3, M.pe.g_mul.u_mul.carry_r3, M.pe.g_mul.u_mul.saturate_r3}); \
  if (O.enable_r4) assert ({O.pe.g_mul.u_mul.product_r4, O.pe.g_mul.u_mul.saturate_r4} == \
                           {M.pe.g_mul.u_mul.product_r4, M.pe.g_mul.u_mul.saturate_r4});

// Slot word compare
`define SLOT_DIFF(s, ctx) \
  (stripe6_orig.ctx.g_slot[s].slot_word != stripe6_mutant.ctx.g_slot[s].slot_word)

module miter (
  input logic clk, rst_n, scan_en,
  input logic head_valid, head_user, head_last, input logic [127:0] head_data,
  input logic credit_available, ack_full, input logic [7:0] rows_issued, input logic [127:0] store_read_data,
  input logic row_valid, row_last, input logic [127:0] row_data, input logic [7:0] row_cond,
  input logic w6_valid, w6_last, input logic [127:0] w6_data, input logic [7:0] w6_cond, w6_scan,
  input logic free_enable6, input logic [2:0] free_slot6
);

  logic rst_sync_n;
  logic top_rst_n;
  logic [3:0] release_q;

  // Synchronize a free rst_n and hold the top in reset four cycles longer
  // The proof needs no part of the interface's reset rule, so a pulse of a
  // single cycle is allowed as well.
  top_reset u_top_reset (.clk, .rst_n, .rst_sync_n, .top_rst_n);
  assign release_q = u_top_reset.release_q;

  // Parser, skip controller and loader
  logic head_pop, row_issue, loader_busy, loader_start, ack_push;
  logic [45:0] ack_entry;
  logic store_write, summary_clear, mask_start, mask_done, program_invalidate, program_commit;
  logic [7:0] store_address, skip_request, mask_result, program_valid, slot_record_mask;
  logic [127:0] store_data;
  logic [2:0] program_index;
  logic [7:0][7:0] program_mask;
  logic slot_record, select, selected;
  logic [2:0] slot_index;
  logic [5:0] slot_loaded;
  logic [5:0][7:0] slot_mask;
  logic [7:0] next_mask;
  logic [2:0] next_context;
  logic loader_read;
  logic [7:0] loader_address;

  logic [7:0] mask0; logic [6:0] mask1; logic [5:0] mask2; logic [4:0] mask3; logic [3:0] mask4; logic [2:0] mask5;
  logic [1:0] mask6;
  logic [2:0] context0, context1, context2, context3, context4, context5, context6;
  logic [6:0] tile_rst_n;

  spf_fabric_parser u_parser (.clk, .rst_n(top_rst_n), .head_valid, .head_data, .head_user, .head_last, .head_pop,
    .credit_available, .rows_issued, .row_issue, .loader_busy, .loader_start, .ack_full, .ack_push, .ack_entry,
    .store_write, .store_address, .store_data, .summary_clear, .mask_start, .skip_request, .mask_done, .mask_result,
    .program_invalidate, .program_commit, .program_index, .program_valid, .program_mask, .slot_record, .slot_index,
    .slot_record_mask, .slot_loaded, .slot_mask, .select, .selected, .selected_slot(context0));

  spf_fabric_skip u_skip (.clk, .rst_n(top_rst_n), .store_write, .store_beat(store_address[4:0]), .store_data,
    .summary_clear, .mask_start, .skip_request, .mask_done, .mask_result, .program_invalidate, .program_commit,
    .program_index, .program_valid, .program_mask, .slot_record, .slot_index, .slot_record_mask, .slot_loaded,
    .slot_mask, .select, .selected, .selection_mask(mask0), .selection_context(context0), .next_mask, .next_context);

  logic [7:0] cfg_valid;
  logic [7:0][7:0] cfg_target;
  logic [7:0][2:0] cfg_slot, cfg_pe;
  logic [7:0][63:0] cfg_data;

  spf_fabric_loader u_loader (.clk, .rst_n(top_rst_n), .row_issue, .selected, .selected_slot(context0),
    .start(loader_start), .start_slot(slot_index), .start_program(program_index), .start_mask(slot_record_mask),
    .busy(loader_busy), .mem_read(loader_read), .mem_address(loader_address), .mem_read_data(store_read_data),
    .cfg_valid(cfg_valid[0]), .cfg_target(cfg_target[0]), .cfg_slot(cfg_slot[0]), .cfg_pe(cfg_pe[0]),
    .cfg_data(cfg_data[0]));

  // Control groups 0 to 6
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
  spf_fabric_ctl_chain #(.STAGES(5), .MASK_BITS(2)) u_ctl_chain6 (.clk, .rst_n(top_rst_n), .rst_sync_n,
    .in_mask(mask5[2:1]), .in_context(context5), .out_mask(mask6), .out_context(context6), .tile_rst_n(tile_rst_n[6]));

  // Stripes 0 to 5
  // Only their configuration chain reaches stripe 6, so the rest of their
  // logic is removed before the proof.
  logic [6:0] valid, last;
  logic [6:0][127:0] data;
  logic [6:0][7:0] cond, scan;
  logic [5:0] ctl_enable;
  logic [5:0][2:0] ctl_context;

  assign valid[0] = row_valid;
  assign last[0] = row_last;
  assign data[0] = row_data;
  assign cond[0] = row_cond;
  assign scan[0] = '0;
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

  // Stripe 6, original and mutant
  // Its rows come from free inputs. The control run takes the selection from
  // free inputs as well.
  logic [224:0] out_orig, out_mutant;
  logic enable6;
  logic [2:0] slot6;

`ifdef FREE_SELECTION
  assign enable6 = free_enable6;
  assign slot6 = free_slot6;
`else
  assign enable6 = mask6[0];
  assign slot6 = context6;
`endif

  spf_stripe stripe6_orig (.clk, .rst_n(tile_rst_n[6]), .scan_en, .ctl_enable(enable6), .ctl_context(slot6),
    .w_valid(w6_valid), .w_last(w6_last), .w_data(w6_data), .w_cond(w6_cond), .w_cfg_valid(cfg_valid[6]),
    .w_cfg_target({1'b0, cfg_target[6][6:0]}), .w_cfg_slot(cfg_slot[6]), .w_cfg_pe(cfg_pe[6]),
    .w_cfg_data(cfg_data[6]), .scan_in(w6_scan), .e_valid(out_orig[0]), .e_last(out_orig[1]),
    .e_data(out_orig[129:2]), .e_cond(out_orig[137:130]), .e_cfg_valid(out_orig[138]),
    .e_cfg_target(out_orig[146:139]), .e_cfg_slot(out_orig[149:147]), .e_cfg_pe(out_orig[152:150]),
    .e_cfg_data(out_orig[216:153]), .scan_out(out_orig[224:217]));

  spf_stripe_mutant stripe6_mutant (.clk, .rst_n(tile_rst_n[6]), .scan_en, .ctl_enable(enable6),
    .ctl_context(slot6), .w_valid(w6_valid), .w_last(w6_last), .w_data(w6_data), .w_cond(w6_cond),
    .w_cfg_valid(cfg_valid[6]), .w_cfg_target({1'b0, cfg_target[6][6:0]}), .w_cfg_slot(cfg_slot[6]),
    .w_cfg_pe(cfg_pe[6]), .w_cfg_data(cfg_data[6]), .scan_in(w6_scan), .e_valid(out_mutant[0]),
    .e_last(out_mutant[1]), .e_data(out_mutant[129:2]), .e_cond(out_mutant[137:130]),
    .e_cfg_valid(out_mutant[138]), .e_cfg_target(out_mutant[146:139]), .e_cfg_slot(out_mutant[149:147]),
    .e_cfg_pe(out_mutant[152:150]), .e_cfg_data(out_mutant[216:153]), .scan_out(out_mutant[224:217]));

  // Equal east pins of stripe 6 in every step
  always_comb assert (out_orig == out_mutant);

`ifndef OUTPUTS_ONLY
  // Changed slot words
  logic [5:0][7:0] dirty;

  for (genvar s = 0; s < 6; s++) begin : g_dirty
    assign dirty[s] = {`SLOT_DIFF(s, u_ctx7), `SLOT_DIFF(s, u_ctx6), `SLOT_DIFF(s, u_ctx5), `SLOT_DIFF(s, u_ctx4),
                       `SLOT_DIFF(s, u_ctx3), `SLOT_DIFF(s, u_ctx2), `SLOT_DIFF(s, u_ctx1), `SLOT_DIFF(s, u_ctx0)};
  end

  // Selections on their way to stripe 6
  // Entry 0 is the parser's group, 31 the registered north pins of stripe 6.
  logic [31:0] entry_on;
  logic [31:0][2:0] entry_slot;

  always_comb begin
    entry_on[0] = u_ctl_chain0.mask_q[0][6];
    entry_slot[0] = u_ctl_chain0.context_q[0];
    for (int i = 0; i < 5; i++) begin
      entry_on[1 + i] = u_ctl_chain1.mask_q[i][5];
      entry_slot[1 + i] = u_ctl_chain1.context_q[i];
      entry_on[6 + i] = u_ctl_chain2.mask_q[i][4];
      entry_slot[6 + i] = u_ctl_chain2.context_q[i];
      entry_on[11 + i] = u_ctl_chain3.mask_q[i][3];
      entry_slot[11 + i] = u_ctl_chain3.context_q[i];
      entry_on[16 + i] = u_ctl_chain4.mask_q[i][2];
      entry_slot[16 + i] = u_ctl_chain4.context_q[i];
      entry_on[21 + i] = u_ctl_chain5.mask_q[i][1];
      entry_slot[21 + i] = u_ctl_chain5.context_q[i];
      entry_on[26 + i] = u_ctl_chain6.mask_q[i][0];
      entry_slot[26 + i] = u_ctl_chain6.context_q[i];
    end
    entry_on[31] = stripe6_orig.ctl_enable_q;
    entry_slot[31] = stripe6_orig.ctl_context_q;
  end

  // Words on their way to the slots of stripe 6
  // Stage 0 is the loader's output, 1 to 6 the configuration registers of
  // stripes 0 to 5 and 7 the slot-write register of stripe 6. At stage 7 a
  // word is for stripe 6 when the mutant writes it.
  logic [7:0] word_target, word_valid;
  logic [7:0][2:0] word_slot, word_element;

  assign word_target[0] = u_loader.cfg_target[6];
  assign word_valid[0] = u_loader.cfg_valid;
  assign word_slot[0] = u_loader.cfg_slot;
  assign word_element[0] = u_loader.cfg_pe;

  for (genvar s = 0; s < 6; s++) begin : g_word
    assign word_target[s + 1] = g_west[s].u_stripe.cfg_target_r1[6 - s];
    assign word_valid[s + 1] = g_west[s].u_stripe.cfg_valid_r1;
    assign word_slot[s + 1] = g_west[s].u_stripe.cfg_slot_r1;
    assign word_element[s + 1] = g_west[s].u_stripe.cfg_pe_r1;
  end

  assign word_target[7] = stripe6_mutant.write_valid_r1;
  assign word_valid[7] = stripe6_orig.write_valid_r1;
  assign word_slot[7] = stripe6_orig.cfg_slot_r1;
  assign word_element[7] = stripe6_orig.cfg_pe_r1;

  // Progress of a LOAD
  // This is the loader's step, counted on through the tail, so word w is at
  // stage d at progress w + 3 + d.
  logic busy_run, busy_tail;
  logic [6:0] progress;
  logic [2:0] load_slot;
  logic [7:0] load_mask;

  assign busy_run = (u_loader.state == 2'd2);
  assign busy_tail = (u_loader.state == 2'd3);
  assign progress = busy_run ? u_loader.step : busy_tail ? 7'(7'd74 - 7'(u_loader.tail)) : 7'd0;
  assign load_slot = u_loader.slot_q;
  assign load_mask = u_loader.mask_q;

  function automatic logic slot_loaded_at(logic [5:0] loaded, logic [2:0] slot);
    slot_loaded_at = 1'b0;
    for (int s = 0; s < 6; s++) begin
      if (slot == 3'(s)) slot_loaded_at = loaded[s];
    end
  endfunction

  always_comb begin
    int word;

    // Reset order
    for (int i = 1; i < 4; i++) begin
      if (release_q[i]) assert (release_q[i-1]);
    end
    assert (tile_rst_n == {7{release_q[0]}});
    if (!top_rst_n && release_q[0]) assert (!loader_busy && !selected);

    // Loader counters
    if (u_loader.state == 2'd1) assert (u_loader.step == 7'd0);
    if (busy_run) assert (u_loader.step <= 7'd65 && u_loader.tail == 4'd8);
    if (busy_tail) assert (u_loader.tail <= 4'd8);

    // Slot record of the LOAD
    if (loader_busy) begin
      assert (load_slot < 3'd6);
      assert (slot_loaded_at(slot_loaded, load_slot));
      for (int s = 0; s < 6; s++) begin
        if (load_slot == 3'(s)) assert (slot_mask[s] == load_mask);
      end
    end

    // Words in flight
    // Outside the words of a running LOAD, a word for stripe 6 is one left
    // by a reset. It is never valid and is gone before the next SELECT.
    for (int d = 0; d < 8; d++) begin
      word = int'(progress) - 3 - d;
      if (loader_busy && word >= 0 && word <= 63) begin
        assert (word_target[d] == (word >= 48 && word <= 55));
        if (word_target[d]) begin
          assert (word_valid[d] == load_mask[6]);
          assert (word_slot[d] == load_slot);
          assert (word_element[d] == 3'(word));
        end
      end else if (loader_busy && word > 63) begin
        assert (!word_target[d]);
      end else if (word_target[d]) begin
        assert (!word_valid[d] && !selected);
        assert (slot_loaded == (loader_busy ? 6'(1) << load_slot : 6'd0));
      end
    end
    if (stripe6_orig.write_valid_r1) assert (stripe6_mutant.write_valid_r1);

    // Changed slot words
    // A changed word is in a slot that stripe 6 cannot use, or in the slot of
    // the running LOAD before the LOAD rewrites it.
    for (int s = 0; s < 6; s++) begin
      for (int e = 0; e < 8; e++) begin
        if (dirty[s][e]) begin
          assert (!(slot_loaded[s] && slot_mask[s][6]) ||
                  (loader_busy && load_slot == 3'(s) && load_mask[6] && progress <= 7'(58 + e)));
        end
      end
    end

    // Selections in flight
    // None names a changed slot, and none at an entry below the progress
    // names the slot of the running LOAD.
    if (!selected) assert (entry_on == '0);
    for (int j = 0; j < 32; j++) begin
      for (int s = 0; s < 6; s++) begin
        if (entry_on[j] && entry_slot[j] == 3'(s)) assert (dirty[s] == '0);
      end
      if (loader_busy && entry_on[j] && entry_slot[j] == load_slot) assert (7'(j) > progress);
    end

    // Other registers of stripe 6
    assert (stripe6_orig.ctl_enable_q == stripe6_mutant.ctl_enable_q);
    assert (stripe6_orig.ctl_context_q == stripe6_mutant.ctl_context_q);
    assert ({stripe6_orig.enable_r1, stripe6_orig.enable_r2, stripe6_orig.enable_r3, stripe6_orig.enable_r4} ==
            {stripe6_mutant.enable_r1, stripe6_mutant.enable_r2, stripe6_mutant.enable_r3, stripe6_mutant.enable_r4});
    assert (stripe6_orig.cfg_valid_r1 == stripe6_mutant.cfg_valid_r1);
    assert ({stripe6_orig.valid_r1, stripe6_orig.valid_r2, stripe6_orig.valid_r3, stripe6_orig.valid_r4,
             stripe6_orig.valid_r5, stripe6_orig.last_r1, stripe6_orig.last_r2, stripe6_orig.last_r3,
             stripe6_orig.last_r4, stripe6_orig.last_r5, stripe6_orig.data_r1, stripe6_orig.cond_r1} ==
            {stripe6_mutant.valid_r1, stripe6_mutant.valid_r2, stripe6_mutant.valid_r3, stripe6_mutant.valid_r4,
             stripe6_mutant.valid_r5, stripe6_mutant.last_r1, stripe6_mutant.last_r2, stripe6_mutant.last_r3,
             stripe6_mutant.last_r4, stripe6_mutant.last_r5, stripe6_mutant.data_r1, stripe6_mutant.cond_r1});
    assert ({stripe6_orig.cfg_target_r1, stripe6_orig.cfg_slot_r1, stripe6_orig.cfg_pe_r1, stripe6_orig.cfg_data_r1,
             stripe6_orig.write_word_r1} ==
            {stripe6_mutant.cfg_target_r1, stripe6_mutant.cfg_slot_r1, stripe6_mutant.cfg_pe_r1,
             stripe6_mutant.cfg_data_r1, stripe6_mutant.write_word_r1});

    `PAIR_GATED(stripe6_orig, stripe6_mutant, u_ctx0, u_pe0) `PAIR_GATED_MUL(stripe6_orig, stripe6_mutant, u_pe0)
    `PAIR_GATED(stripe6_orig, stripe6_mutant, u_ctx1, u_pe1)
    `PAIR_GATED(stripe6_orig, stripe6_mutant, u_ctx2, u_pe2) `PAIR_GATED_MUL(stripe6_orig, stripe6_mutant, u_pe2)
    `PAIR_GATED(stripe6_orig, stripe6_mutant, u_ctx3, u_pe3)
    `PAIR_GATED(stripe6_orig, stripe6_mutant, u_ctx4, u_pe4) `PAIR_GATED_MUL(stripe6_orig, stripe6_mutant, u_pe4)
    `PAIR_GATED(stripe6_orig, stripe6_mutant, u_ctx5, u_pe5)
    `PAIR_GATED(stripe6_orig, stripe6_mutant, u_ctx6, u_pe6) `PAIR_GATED_MUL(stripe6_orig, stripe6_mutant, u_pe6)
    `PAIR_GATED(stripe6_orig, stripe6_mutant, u_ctx7, u_pe7)
  end
`endif

  // Cut arithmetic
  always_comb begin
    `CUT_STRIPE(stripe6_orig, stripe6_mutant)
  end

endmodule
