// Stanchion-SPF fabric top

module spf_fabric
  import spf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [127:0] s_axis_tdata,
  input  logic [0:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [8:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  localparam int RELEASE_CYCLES = 4;

  logic rst_sync_n;
  logic [RELEASE_CYCLES-1:0] release_q;
  logic top_rst_n;

  logic         inbuf_write_enable;
  logic [5:0]   inbuf_write_address;
  logic [127:0] inbuf_write_data;
  logic         inbuf_read_enable;
  logic [5:0]   inbuf_read_address;
  logic [127:0] inbuf_read_data;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_user;
  logic         head_last;
  logic         head_pop;

  logic         credit_available;
  logic [7:0]   rows_issued;
  logic         row_issue;
  logic         credit_returned;

  logic         loader_busy;
  logic         loader_start;
  logic         loader_read;
  logic [7:0]   loader_address;

  logic         ack_full;
  logic         ack_push;
  logic [45:0]  ack_push_entry;
  logic         ack_valid;
  logic [45:0]  ack_head;
  logic         ack_pop;

  logic         store_write;
  logic [7:0]   store_address;
  logic [127:0] store_data;
  logic         cfgstore_enable;
  logic [7:0]   cfgstore_address;
  logic [127:0] cfgstore_read_data;

  logic         summary_clear;
  logic         mask_start;
  logic [7:0]   skip_request;
  logic         mask_done;
  logic [7:0]   mask_result;
  logic         program_invalidate;
  logic         program_commit;
  logic [2:0]   program_index;
  logic [7:0]   program_valid;
  logic [7:0][7:0] program_mask;
  logic         slot_record;
  logic [CTX_BITS-1:0] slot_index;
  logic [7:0]   slot_record_mask;
  logic [CONTEXTS-1:0] slot_loaded;
  logic [CONTEXTS-1:0][7:0] slot_mask;
  logic         select;
  logic         selected;
  logic [7:0]   next_mask;
  logic [CTX_BITS-1:0] next_context;

  logic         outbuf_write_enable;
  logic [5:0]   outbuf_write_address;
  logic [127:0] outbuf_write_data;
  logic         outbuf_read_enable;
  logic [5:0]   outbuf_read_address;
  logic [127:0] outbuf_read_data;
  logic         row_available;
  logic         row_read;
  logic [7:0]   read_cond;
  logic         read_last;
  logic         credit_sent;

  // Stripe chain, index s is the west side of stripe s and 8 its east side
  logic [STRIPES:0]                      chain_valid;
  logic [STRIPES:0]                      chain_last;
  logic [STRIPES:0][ROW_BITS-1:0]        chain_data;
  logic [STRIPES:0][LANES-1:0]           chain_cond;
  // The configuration chain ends at the east pins of stripe 7
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STRIPES:0]                      chain_cfg_valid;
  logic [STRIPES:0][CFG_TARGET_BITS-1:0] chain_cfg_target;
  // Bit 7 of the target leaves every tile as a constant 0, so later tiles take a tie
  // there and no tile input waits on an output that has no timing arc
  logic [STRIPES:0][CFG_SLOT_BITS-1:0]   chain_cfg_slot;
  logic [STRIPES:0][CFG_PE_BITS-1:0]     chain_cfg_pe;
  logic [STRIPES:0][CFG_BITS-1:0]        chain_cfg_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STRIPES:0][LANES-1:0]           chain_scan;

  logic [STRIPES-1:0][STRIPES-1:0]       ctl_mask;
  logic [STRIPES-1:0][CTX_BITS-1:0]      ctl_context;
  logic [STRIPES-1:0]                    tile_rst_n;
  logic [STRIPES:0]                      credit_chain;

  // Synchronize the reset and hold the top in reset a little longer
  // The top stays in reset for four cycles past the synchronized release, so
  // every stripe has dropped the rows it held before a buffer or the credit
  // counter can see them.
  spf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .rst_sync_n(rst_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_q <= '0;
    end else begin
      release_q <= {release_q[RELEASE_CYCLES-2:0], 1'b1};
    end
  end

  assign top_rst_n = release_q[RELEASE_CYCLES-1];

  // Input buffer
  spf_fabric_inbuf u_inbuf (
    .clk(clk),
    .rst_n(top_rst_n),
    .rst_sync_n(rst_sync_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser[0]),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .mem_write_enable(inbuf_write_enable),
    .mem_write_address(inbuf_write_address),
    .mem_write_data(inbuf_write_data),
    .mem_read_enable(inbuf_read_enable),
    .mem_read_address(inbuf_read_address),
    .mem_read_data(inbuf_read_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_user(head_user),
    .head_last(head_last),
    .head_pop(head_pop)
  );

  spf_sram_2p_64x64 u_inbuf_lo (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(inbuf_write_enable),
    .write_address(inbuf_write_address),
    .write_data(inbuf_write_data[63:0]),
    .read_enable(inbuf_read_enable),
    .read_address(inbuf_read_address),
    .read_data(inbuf_read_data[63:0])
  );

  spf_sram_2p_64x64 u_inbuf_hi (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(inbuf_write_enable),
    .write_address(inbuf_write_address),
    .write_data(inbuf_write_data[127:64]),
    .read_enable(inbuf_read_enable),
    .read_address(inbuf_read_address),
    .read_data(inbuf_read_data[127:64])
  );

  // Parser
  spf_fabric_parser u_parser (
    .clk(clk),
    .rst_n(top_rst_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_user(head_user),
    .head_last(head_last),
    .head_pop(head_pop),
    .credit_available(credit_available),
    .rows_issued(rows_issued),
    .row_issue(row_issue),
    .loader_busy(loader_busy),
    .loader_start(loader_start),
    .ack_full(ack_full),
    .ack_push(ack_push),
    .ack_entry(ack_push_entry),
    .store_write(store_write),
    .store_address(store_address),
    .store_data(store_data),
    .summary_clear(summary_clear),
    .mask_start(mask_start),
    .skip_request(skip_request),
    .mask_done(mask_done),
    .mask_result(mask_result),
    .program_invalidate(program_invalidate),
    .program_commit(program_commit),
    .program_index(program_index),
    .program_valid(program_valid),
    .program_mask(program_mask),
    .slot_record(slot_record),
    .slot_index(slot_index),
    .slot_record_mask(slot_record_mask),
    .slot_loaded(slot_loaded),
    .slot_mask(slot_mask),
    .select(select),
    .selected(selected),
    .selected_slot(ctl_context[0])
  );

  // Configuration store
  // The parser writes it only between packets and the loader reads it only
  // during a LOAD, so the two never meet on its single port.
  assign cfgstore_enable = store_write || loader_read;
  assign cfgstore_address = store_write ? store_address : loader_address;

  spf_sram_1p_256x64 u_cfgstore_lo (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(cfgstore_enable),
    .write_enable(store_write),
    .address(cfgstore_address),
    .write_data(store_data[63:0]),
    .read_data(cfgstore_read_data[63:0])
  );

  spf_sram_1p_256x64 u_cfgstore_hi (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(cfgstore_enable),
    .write_enable(store_write),
    .address(cfgstore_address),
    .write_data(store_data[127:64]),
    .read_data(cfgstore_read_data[127:64])
  );

  // Skip controller
  spf_fabric_skip u_skip (
    .clk(clk),
    .rst_n(top_rst_n),
    .store_write(store_write),
    .store_beat(store_address[4:0]),
    .store_data(store_data),
    .summary_clear(summary_clear),
    .mask_start(mask_start),
    .skip_request(skip_request),
    .mask_done(mask_done),
    .mask_result(mask_result),
    .program_invalidate(program_invalidate),
    .program_commit(program_commit),
    .program_index(program_index),
    .program_valid(program_valid),
    .program_mask(program_mask),
    .slot_record(slot_record),
    .slot_index(slot_index),
    .slot_record_mask(slot_record_mask),
    .slot_loaded(slot_loaded),
    .slot_mask(slot_mask),
    .select(select),
    .selected(selected),
    .selection_mask(ctl_mask[0]),
    .selection_context(ctl_context[0]),
    .next_mask(next_mask),
    .next_context(next_context)
  );

  // Feeder
  spf_fabric_feeder u_feeder (
    .clk(clk),
    .rst_n(top_rst_n),
    .row_issue(row_issue),
    .row_data(head_data),
    .row_last(head_last),
    .credit_return(credit_returned),
    .credit_available(credit_available),
    .rows_issued(rows_issued),
    .w_valid(chain_valid[0]),
    .w_last(chain_last[0]),
    .w_data(chain_data[0]),
    .w_cond(chain_cond[0])
  );

  // Context loader
  spf_fabric_loader u_loader (
    .clk(clk),
    .rst_n(top_rst_n),
    .row_issue(row_issue),
    .selected(selected),
    .selected_slot(ctl_context[0]),
    .start(loader_start),
    .start_slot(slot_index),
    .start_program(program_index),
    .start_mask(slot_record_mask),
    .busy(loader_busy),
    .mem_read(loader_read),
    .mem_address(loader_address),
    .mem_read_data(cfgstore_read_data),
    .cfg_valid(chain_cfg_valid[0]),
    .cfg_target(chain_cfg_target[0]),
    .cfg_slot(chain_cfg_slot[0]),
    .cfg_pe(chain_cfg_pe[0]),
    .cfg_data(chain_cfg_data[0])
  );

  // Control register groups along the north strip
  // Stripe 0 takes the selection from its own group of one register, which
  // the parser loads, and every later group adds five cycles of lead.
  spf_fabric_ctl_chain #(
    .STAGES(1),
    .MASK_BITS(8)
  ) u_ctl_chain0 (
    .clk(clk),
    .rst_n(top_rst_n),
    .rst_sync_n(rst_sync_n),
    .in_mask(next_mask),
    .in_context(next_context),
    .out_mask(ctl_mask[0]),
    .out_context(ctl_context[0]),
    .tile_rst_n(tile_rst_n[0])
  );

  spf_fabric_ctl_chain #(
    .STAGES(5),
    .MASK_BITS(7)
  ) u_ctl_chain1 (
    .clk(clk),
    .rst_n(top_rst_n),
    .rst_sync_n(rst_sync_n),
    .in_mask(ctl_mask[0][7:1]),
    .in_context(ctl_context[0]),
    .out_mask(ctl_mask[1][6:0]),
    .out_context(ctl_context[1]),
    .tile_rst_n(tile_rst_n[1])
  );

  spf_fabric_ctl_chain #(
    .STAGES(5),
    .MASK_BITS(6)
  ) u_ctl_chain2 (
    .clk(clk),
    .rst_n(top_rst_n),
    .rst_sync_n(rst_sync_n),
    .in_mask(ctl_mask[1][6:1]),
    .in_context(ctl_context[1]),
    .out_mask(ctl_mask[2][5:0]),
    .out_context(ctl_context[2]),
    .tile_rst_n(tile_rst_n[2])
  );

  spf_fabric_ctl_chain #(
    .STAGES(5),
    .MASK_BITS(5)
  ) u_ctl_chain3 (
    .clk(clk),
    .rst_n(top_rst_n),
    .rst_sync_n(rst_sync_n),
    .in_mask(ctl_mask[2][5:1]),
    .in_context(ctl_context[2]),
    .out_mask(ctl_mask[3][4:0]),
    .out_context(ctl_context[3]),
    .tile_rst_n(tile_rst_n[3])
  );

  spf_fabric_ctl_chain #(
    .STAGES(5),
    .MASK_BITS(4)
  ) u_ctl_chain4 (
    .clk(clk),
    .rst_n(top_rst_n),
    .rst_sync_n(rst_sync_n),
    .in_mask(ctl_mask[3][4:1]),
    .in_context(ctl_context[3]),
    .out_mask(ctl_mask[4][3:0]),
    .out_context(ctl_context[4]),
    .tile_rst_n(tile_rst_n[4])
  );

  spf_fabric_ctl_chain #(
    .STAGES(5),
    .MASK_BITS(3)
  ) u_ctl_chain5 (
    .clk(clk),
    .rst_n(top_rst_n),
    .rst_sync_n(rst_sync_n),
    .in_mask(ctl_mask[4][3:1]),
    .in_context(ctl_context[4]),
    .out_mask(ctl_mask[5][2:0]),
    .out_context(ctl_context[5]),
    .tile_rst_n(tile_rst_n[5])
  );

  spf_fabric_ctl_chain #(
    .STAGES(5),
    .MASK_BITS(2)
  ) u_ctl_chain6 (
    .clk(clk),
    .rst_n(top_rst_n),
    .rst_sync_n(rst_sync_n),
    .in_mask(ctl_mask[5][2:1]),
    .in_context(ctl_context[5]),
    .out_mask(ctl_mask[6][1:0]),
    .out_context(ctl_context[6]),
    .tile_rst_n(tile_rst_n[6])
  );

  spf_fabric_ctl_chain #(
    .STAGES(5),
    .MASK_BITS(1)
  ) u_ctl_chain7 (
    .clk(clk),
    .rst_n(top_rst_n),
    .rst_sync_n(rst_sync_n),
    .in_mask(ctl_mask[6][1:1]),
    .in_context(ctl_context[6]),
    .out_mask(ctl_mask[7][0:0]),
    .out_context(ctl_context[7]),
    .tile_rst_n(tile_rst_n[7])
  );

  // Tie off the mask bits that a group no longer carries
  assign ctl_mask[1][7:7] = '0;
  assign ctl_mask[2][7:6] = '0;
  assign ctl_mask[3][7:5] = '0;
  assign ctl_mask[4][7:4] = '0;
  assign ctl_mask[5][7:3] = '0;
  assign ctl_mask[6][7:2] = '0;
  assign ctl_mask[7][7:1] = '0;

  // Credit return along the north strip, east to west
  spf_fabric_credit_stage u_credit_return7 (
    .clk(clk),
    .rst_n(top_rst_n),
    .in_credit(credit_chain[8]),
    .out_credit(credit_chain[7])
  );

  spf_fabric_credit_stage u_credit_return6 (
    .clk(clk),
    .rst_n(top_rst_n),
    .in_credit(credit_chain[7]),
    .out_credit(credit_chain[6])
  );

  spf_fabric_credit_stage u_credit_return5 (
    .clk(clk),
    .rst_n(top_rst_n),
    .in_credit(credit_chain[6]),
    .out_credit(credit_chain[5])
  );

  spf_fabric_credit_stage u_credit_return4 (
    .clk(clk),
    .rst_n(top_rst_n),
    .in_credit(credit_chain[5]),
    .out_credit(credit_chain[4])
  );

  spf_fabric_credit_stage u_credit_return3 (
    .clk(clk),
    .rst_n(top_rst_n),
    .in_credit(credit_chain[4]),
    .out_credit(credit_chain[3])
  );

  spf_fabric_credit_stage u_credit_return2 (
    .clk(clk),
    .rst_n(top_rst_n),
    .in_credit(credit_chain[3]),
    .out_credit(credit_chain[2])
  );

  spf_fabric_credit_stage u_credit_return1 (
    .clk(clk),
    .rst_n(top_rst_n),
    .in_credit(credit_chain[2]),
    .out_credit(credit_chain[1])
  );

  spf_fabric_credit_stage u_credit_return0 (
    .clk(clk),
    .rst_n(top_rst_n),
    .in_credit(credit_chain[1]),
    .out_credit(credit_chain[0])
  );

  assign credit_chain[STRIPES] = credit_sent;
  assign credit_returned = credit_chain[0];

  // Stripes
  assign chain_scan[0] = scan_in;

  spf_stripe u_stripe0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .ctl_enable(ctl_mask[0][0]),
    .ctl_context(ctl_context[0]),
    .w_valid(chain_valid[0]),
    .w_last(chain_last[0]),
    .w_data(chain_data[0]),
    .w_cond(chain_cond[0]),
    .w_cfg_valid(chain_cfg_valid[0]),
    .w_cfg_target(chain_cfg_target[0]),
    .w_cfg_slot(chain_cfg_slot[0]),
    .w_cfg_pe(chain_cfg_pe[0]),
    .w_cfg_data(chain_cfg_data[0]),
    .scan_in(chain_scan[0]),
    .e_valid(chain_valid[1]),
    .e_last(chain_last[1]),
    .e_data(chain_data[1]),
    .e_cond(chain_cond[1]),
    .e_cfg_valid(chain_cfg_valid[1]),
    .e_cfg_target(chain_cfg_target[1]),
    .e_cfg_slot(chain_cfg_slot[1]),
    .e_cfg_pe(chain_cfg_pe[1]),
    .e_cfg_data(chain_cfg_data[1]),
    .scan_out(chain_scan[1])
  );

  spf_stripe u_stripe1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .ctl_enable(ctl_mask[1][0]),
    .ctl_context(ctl_context[1]),
    .w_valid(chain_valid[1]),
    .w_last(chain_last[1]),
    .w_data(chain_data[1]),
    .w_cond(chain_cond[1]),
    .w_cfg_valid(chain_cfg_valid[1]),
    .w_cfg_target({1'b0, chain_cfg_target[1][CFG_TARGET_BITS-2:0]}),
    .w_cfg_slot(chain_cfg_slot[1]),
    .w_cfg_pe(chain_cfg_pe[1]),
    .w_cfg_data(chain_cfg_data[1]),
    .scan_in(chain_scan[1]),
    .e_valid(chain_valid[2]),
    .e_last(chain_last[2]),
    .e_data(chain_data[2]),
    .e_cond(chain_cond[2]),
    .e_cfg_valid(chain_cfg_valid[2]),
    .e_cfg_target(chain_cfg_target[2]),
    .e_cfg_slot(chain_cfg_slot[2]),
    .e_cfg_pe(chain_cfg_pe[2]),
    .e_cfg_data(chain_cfg_data[2]),
    .scan_out(chain_scan[2])
  );

  spf_stripe u_stripe2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .ctl_enable(ctl_mask[2][0]),
    .ctl_context(ctl_context[2]),
    .w_valid(chain_valid[2]),
    .w_last(chain_last[2]),
    .w_data(chain_data[2]),
    .w_cond(chain_cond[2]),
    .w_cfg_valid(chain_cfg_valid[2]),
    .w_cfg_target({1'b0, chain_cfg_target[2][CFG_TARGET_BITS-2:0]}),
    .w_cfg_slot(chain_cfg_slot[2]),
    .w_cfg_pe(chain_cfg_pe[2]),
    .w_cfg_data(chain_cfg_data[2]),
    .scan_in(chain_scan[2]),
    .e_valid(chain_valid[3]),
    .e_last(chain_last[3]),
    .e_data(chain_data[3]),
    .e_cond(chain_cond[3]),
    .e_cfg_valid(chain_cfg_valid[3]),
    .e_cfg_target(chain_cfg_target[3]),
    .e_cfg_slot(chain_cfg_slot[3]),
    .e_cfg_pe(chain_cfg_pe[3]),
    .e_cfg_data(chain_cfg_data[3]),
    .scan_out(chain_scan[3])
  );

  spf_stripe u_stripe3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .ctl_enable(ctl_mask[3][0]),
    .ctl_context(ctl_context[3]),
    .w_valid(chain_valid[3]),
    .w_last(chain_last[3]),
    .w_data(chain_data[3]),
    .w_cond(chain_cond[3]),
    .w_cfg_valid(chain_cfg_valid[3]),
    .w_cfg_target({1'b0, chain_cfg_target[3][CFG_TARGET_BITS-2:0]}),
    .w_cfg_slot(chain_cfg_slot[3]),
    .w_cfg_pe(chain_cfg_pe[3]),
    .w_cfg_data(chain_cfg_data[3]),
    .scan_in(chain_scan[3]),
    .e_valid(chain_valid[4]),
    .e_last(chain_last[4]),
    .e_data(chain_data[4]),
    .e_cond(chain_cond[4]),
    .e_cfg_valid(chain_cfg_valid[4]),
    .e_cfg_target(chain_cfg_target[4]),
    .e_cfg_slot(chain_cfg_slot[4]),
    .e_cfg_pe(chain_cfg_pe[4]),
    .e_cfg_data(chain_cfg_data[4]),
    .scan_out(chain_scan[4])
  );

  spf_stripe u_stripe4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .scan_en(scan_en),
    .ctl_enable(ctl_mask[4][0]),
    .ctl_context(ctl_context[4]),
    .w_valid(chain_valid[4]),
    .w_last(chain_last[4]),
    .w_data(chain_data[4]),
    .w_cond(chain_cond[4]),
    .w_cfg_valid(chain_cfg_valid[4]),
    .w_cfg_target({1'b0, chain_cfg_target[4][CFG_TARGET_BITS-2:0]}),
    .w_cfg_slot(chain_cfg_slot[4]),
    .w_cfg_pe(chain_cfg_pe[4]),
    .w_cfg_data(chain_cfg_data[4]),
    .scan_in(chain_scan[4]),
    .e_valid(chain_valid[5]),
    .e_last(chain_last[5]),
    .e_data(chain_data[5]),
    .e_cond(chain_cond[5]),
    .e_cfg_valid(chain_cfg_valid[5]),
    .e_cfg_target(chain_cfg_target[5]),
    .e_cfg_slot(chain_cfg_slot[5]),
    .e_cfg_pe(chain_cfg_pe[5]),
    .e_cfg_data(chain_cfg_data[5]),
    .scan_out(chain_scan[5])
  );

  spf_stripe u_stripe5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .scan_en(scan_en),
    .ctl_enable(ctl_mask[5][0]),
    .ctl_context(ctl_context[5]),
    .w_valid(chain_valid[5]),
    .w_last(chain_last[5]),
    .w_data(chain_data[5]),
    .w_cond(chain_cond[5]),
    .w_cfg_valid(chain_cfg_valid[5]),
    .w_cfg_target({1'b0, chain_cfg_target[5][CFG_TARGET_BITS-2:0]}),
    .w_cfg_slot(chain_cfg_slot[5]),
    .w_cfg_pe(chain_cfg_pe[5]),
    .w_cfg_data(chain_cfg_data[5]),
    .scan_in(chain_scan[5]),
    .e_valid(chain_valid[6]),
    .e_last(chain_last[6]),
    .e_data(chain_data[6]),
    .e_cond(chain_cond[6]),
    .e_cfg_valid(chain_cfg_valid[6]),
    .e_cfg_target(chain_cfg_target[6]),
    .e_cfg_slot(chain_cfg_slot[6]),
    .e_cfg_pe(chain_cfg_pe[6]),
    .e_cfg_data(chain_cfg_data[6]),
    .scan_out(chain_scan[6])
  );

  spf_stripe u_stripe6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .scan_en(scan_en),
    .ctl_enable(ctl_mask[6][0]),
    .ctl_context(ctl_context[6]),
    .w_valid(chain_valid[6]),
    .w_last(chain_last[6]),
    .w_data(chain_data[6]),
    .w_cond(chain_cond[6]),
    .w_cfg_valid(chain_cfg_valid[6]),
    .w_cfg_target({1'b0, chain_cfg_target[6][CFG_TARGET_BITS-2:0]}),
    .w_cfg_slot(chain_cfg_slot[6]),
    .w_cfg_pe(chain_cfg_pe[6]),
    .w_cfg_data(chain_cfg_data[6]),
    .scan_in(chain_scan[6]),
    .e_valid(chain_valid[7]),
    .e_last(chain_last[7]),
    .e_data(chain_data[7]),
    .e_cond(chain_cond[7]),
    .e_cfg_valid(chain_cfg_valid[7]),
    .e_cfg_target(chain_cfg_target[7]),
    .e_cfg_slot(chain_cfg_slot[7]),
    .e_cfg_pe(chain_cfg_pe[7]),
    .e_cfg_data(chain_cfg_data[7]),
    .scan_out(chain_scan[7])
  );

  spf_stripe u_stripe7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .scan_en(scan_en),
    .ctl_enable(ctl_mask[7][0]),
    .ctl_context(ctl_context[7]),
    .w_valid(chain_valid[7]),
    .w_last(chain_last[7]),
    .w_data(chain_data[7]),
    .w_cond(chain_cond[7]),
    .w_cfg_valid(chain_cfg_valid[7]),
    .w_cfg_target({1'b0, chain_cfg_target[7][CFG_TARGET_BITS-2:0]}),
    .w_cfg_slot(chain_cfg_slot[7]),
    .w_cfg_pe(chain_cfg_pe[7]),
    .w_cfg_data(chain_cfg_data[7]),
    .scan_in(chain_scan[7]),
    .e_valid(chain_valid[8]),
    .e_last(chain_last[8]),
    .e_data(chain_data[8]),
    .e_cond(chain_cond[8]),
    .e_cfg_valid(chain_cfg_valid[8]),
    .e_cfg_target(chain_cfg_target[8]),
    .e_cfg_slot(chain_cfg_slot[8]),
    .e_cfg_pe(chain_cfg_pe[8]),
    .e_cfg_data(chain_cfg_data[8]),
    .scan_out(chain_scan[8])
  );

  assign scan_out = chain_scan[STRIPES];

  // Output buffer
  spf_fabric_outbuf u_outbuf (
    .clk(clk),
    .rst_n(top_rst_n),
    .e_valid(chain_valid[STRIPES]),
    .e_last(chain_last[STRIPES]),
    .e_data(chain_data[STRIPES]),
    .e_cond(chain_cond[STRIPES]),
    .mem_write_enable(outbuf_write_enable),
    .mem_write_address(outbuf_write_address),
    .mem_write_data(outbuf_write_data),
    .mem_read_enable(outbuf_read_enable),
    .mem_read_address(outbuf_read_address),
    .row_available(row_available),
    .row_read(row_read),
    .read_cond(read_cond),
    .read_last(read_last)
  );

  spf_sram_2p_64x64 u_outbuf_lo (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(outbuf_write_enable),
    .write_address(outbuf_write_address),
    .write_data(outbuf_write_data[63:0]),
    .read_enable(outbuf_read_enable),
    .read_address(outbuf_read_address),
    .read_data(outbuf_read_data[63:0])
  );

  spf_sram_2p_64x64 u_outbuf_hi (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(outbuf_write_enable),
    .write_address(outbuf_write_address),
    .write_data(outbuf_write_data[127:64]),
    .read_enable(outbuf_read_enable),
    .read_address(outbuf_read_address),
    .read_data(outbuf_read_data[127:64])
  );

  // Acknowledge queue
  spf_fabric_ackq #(
    .WIDTH(46),
    .ENTRIES(48)
  ) u_ackq (
    .clk(clk),
    .rst_n(top_rst_n),
    .push(ack_push),
    .push_entry(ack_push_entry),
    .full(ack_full),
    .pop(ack_pop),
    .head_valid(ack_valid),
    .head_entry(ack_head)
  );

  // Drain
  spf_fabric_drain u_drain (
    .clk(clk),
    .rst_n(top_rst_n),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .row_available(row_available),
    .row_read(row_read),
    .mem_read_data(outbuf_read_data),
    .read_cond(read_cond),
    .read_last(read_last),
    .ack_valid(ack_valid),
    .ack_entry(ack_head),
    .ack_pop(ack_pop),
    .credit_return(credit_sent),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

endmodule
