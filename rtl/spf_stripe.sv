// Stripe tile

module spf_stripe
  import spf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       ctl_enable,
  input  logic [CTX_BITS-1:0]        ctl_context,
  input  logic                       w_valid,
  input  logic                       w_last,
  input  logic [ROW_BITS-1:0]        w_data,
  input  logic [LANES-1:0]           w_cond,
  input  logic                       w_cfg_valid,
  input  logic [CFG_TARGET_BITS-1:0] w_cfg_target,
  input  logic [CFG_SLOT_BITS-1:0]   w_cfg_slot,
  input  logic [CFG_PE_BITS-1:0]     w_cfg_pe,
  input  logic [CFG_BITS-1:0]        w_cfg_data,
  input  logic [LANES-1:0]           scan_in,
  output logic                       e_valid,
  output logic                       e_last,
  output logic [ROW_BITS-1:0]        e_data,
  output logic [LANES-1:0]           e_cond,
  output logic                       e_cfg_valid,
  output logic [CFG_TARGET_BITS-1:0] e_cfg_target,
  output logic [CFG_SLOT_BITS-1:0]   e_cfg_slot,
  output logic [CFG_PE_BITS-1:0]     e_cfg_pe,
  output logic [CFG_BITS-1:0]        e_cfg_data,
  output logic [LANES-1:0]           scan_out
);

  logic ctl_enable_q;
  logic [CTX_BITS-1:0] ctl_context_q;
  logic enable;
  logic enable_r1;
  logic enable_r2;
  logic enable_r3;
  logic enable_r4;
  logic gclk_r1;
  logic gclk_r2;
  logic gclk_r3;
  logic gclk_r4;

  logic valid_r1;
  logic valid_r2;
  logic valid_r3;
  logic valid_r4;
  logic valid_r5;
  logic last_r1;
  logic last_r2;
  logic last_r3;
  logic last_r4;
  logic last_r5;
  logic [LANES-1:0][LANE_BITS-1:0] data_r1;
  logic [LANES-1:0] cond_r1;
  logic [LANES-1:0][LANE_BITS-1:0] data_r5;
  logic [LANES-1:0] cond_r5;

  logic cfg_valid_r1;
  logic [CFG_TARGET_BITS-1:1] cfg_target_r1;
  logic [CFG_SLOT_BITS-1:0] cfg_slot_r1;
  logic [CFG_PE_BITS-1:0] cfg_pe_r1;
  logic [CFG_BITS-1:0] cfg_data_r1;
  logic write_valid_r1;
  word_t write_word_r1;
  logic [LANES-1:0][CONTEXTS-1:0] write_slot;

  word_t [LANES-1:0] word_r1;
  logic [LANES-1:0][LANE_BITS-1:0] operand_a;
  logic [LANES-1:0][LANE_BITS-1:0] operand_b;
  logic [LANES-1:0] pred_bit;

  // Register the north controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_enable_q <= 1'b0;
    end else begin
      ctl_enable_q <= ctl_enable;
    end
  end

  always_ff @(posedge clk) begin
    ctl_context_q <= ctl_context;
  end

  // Skip the stripe when disabled or when the slot does not exist
  assign enable = ctl_enable_q && (32'(ctl_context_q) < CONTEXTS);

  // Carry the enable with the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_r1 <= 1'b0;
      enable_r2 <= 1'b0;
      enable_r3 <= 1'b0;
      enable_r4 <= 1'b0;
    end else begin
      enable_r1 <= enable;
      enable_r2 <= enable_r1;
      enable_r3 <= enable_r2;
      enable_r4 <= enable_r3;
    end
  end

  // Gate the element registers by stage
  spf_clock_gate u_cg_r1 (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gclk(gclk_r1)
  );

  spf_clock_gate u_cg_r2 (
    .clk(clk),
    .enable(enable_r1),
    .test_enable(scan_en),
    .gclk(gclk_r2)
  );

  spf_clock_gate u_cg_r3 (
    .clk(clk),
    .enable(enable_r2),
    .test_enable(scan_en),
    .gclk(gclk_r3)
  );

  spf_clock_gate u_cg_r4 (
    .clk(clk),
    .enable(enable_r3),
    .test_enable(scan_en),
    .gclk(gclk_r4)
  );

  // Row valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r1 <= 1'b0;
      valid_r2 <= 1'b0;
      valid_r3 <= 1'b0;
      valid_r4 <= 1'b0;
      valid_r5 <= 1'b0;
    end else begin
      valid_r1 <= w_valid;
      valid_r2 <= valid_r1;
      valid_r3 <= valid_r2;
      valid_r4 <= valid_r3;
      valid_r5 <= valid_r4;
    end
  end

  // Row input register R1 and the last bits
  always_ff @(posedge clk) begin
    data_r1 <= w_data;
    cond_r1 <= w_cond;
    last_r1 <= w_last;
    last_r2 <= last_r1;
    last_r3 <= last_r2;
    last_r4 <= last_r3;
    last_r5 <= last_r4;
  end

  // Configuration register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_r1 <= 1'b0;
    end else begin
      cfg_valid_r1 <= w_cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_target_r1 <= w_cfg_target[CFG_TARGET_BITS-1:1];
    cfg_slot_r1 <= w_cfg_slot;
    cfg_pe_r1 <= w_cfg_pe;
    cfg_data_r1 <= w_cfg_data;
  end

  // Copy the word for the slots, so that the east pins carry no slot load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_r1 <= 1'b0;
    end else begin
      write_valid_r1 <= w_cfg_valid && w_cfg_target[0];
    end
  end

  always_ff @(posedge clk) begin
    write_word_r1 <= w_cfg_data[PRED_SENSE_BIT:IMM_LSB];
  end

  // Decode the slot write, out-of-range slots match no gate
  always_comb begin
    for (int e = 0; e < LANES; e++) begin
      for (int s = 0; s < CONTEXTS; s++) begin
        write_slot[e][s] = write_valid_r1 && (32'(cfg_pe_r1) == e) && (32'(cfg_slot_r1) == s);
      end
    end
  end

  // Context storage
  spf_stripe_ctx u_ctx0 (
    .clk(clk),
    .scan_en(scan_en),
    .gclk_r1(gclk_r1),
    .write_slot(write_slot[0]),
    .write_word(write_word_r1),
    .read_slot(ctl_context_q),
    .word_r1(word_r1[0])
  );

  spf_stripe_ctx u_ctx1 (
    .clk(clk),
    .scan_en(scan_en),
    .gclk_r1(gclk_r1),
    .write_slot(write_slot[1]),
    .write_word(write_word_r1),
    .read_slot(ctl_context_q),
    .word_r1(word_r1[1])
  );

  spf_stripe_ctx u_ctx2 (
    .clk(clk),
    .scan_en(scan_en),
    .gclk_r1(gclk_r1),
    .write_slot(write_slot[2]),
    .write_word(write_word_r1),
    .read_slot(ctl_context_q),
    .word_r1(word_r1[2])
  );

  spf_stripe_ctx u_ctx3 (
    .clk(clk),
    .scan_en(scan_en),
    .gclk_r1(gclk_r1),
    .write_slot(write_slot[3]),
    .write_word(write_word_r1),
    .read_slot(ctl_context_q),
    .word_r1(word_r1[3])
  );

  spf_stripe_ctx u_ctx4 (
    .clk(clk),
    .scan_en(scan_en),
    .gclk_r1(gclk_r1),
    .write_slot(write_slot[4]),
    .write_word(write_word_r1),
    .read_slot(ctl_context_q),
    .word_r1(word_r1[4])
  );

  spf_stripe_ctx u_ctx5 (
    .clk(clk),
    .scan_en(scan_en),
    .gclk_r1(gclk_r1),
    .write_slot(write_slot[5]),
    .write_word(write_word_r1),
    .read_slot(ctl_context_q),
    .word_r1(word_r1[5])
  );

  spf_stripe_ctx u_ctx6 (
    .clk(clk),
    .scan_en(scan_en),
    .gclk_r1(gclk_r1),
    .write_slot(write_slot[6]),
    .write_word(write_word_r1),
    .read_slot(ctl_context_q),
    .word_r1(word_r1[6])
  );

  spf_stripe_ctx u_ctx7 (
    .clk(clk),
    .scan_en(scan_en),
    .gclk_r1(gclk_r1),
    .write_slot(write_slot[7]),
    .write_word(write_word_r1),
    .read_slot(ctl_context_q),
    .word_r1(word_r1[7])
  );

  // Operand crossbar
  spf_stripe_xbar u_xbar (
    .lanes(data_r1),
    .conds(cond_r1),
    .words(word_r1),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .pred_bit(pred_bit)
  );

  // Elements, multipliers on the even ones
  spf_stripe_pe #(.HAS_MUL(1'b1)) u_pe0 (
    .clk(clk),
    .gclk_r2(gclk_r2),
    .gclk_r3(gclk_r3),
    .gclk_r4(gclk_r4),
    .opcode_r1(word_r1[0].opcode),
    .pred_en_r1(word_r1[0].pred_en),
    .pred_sense_r1(word_r1[0].pred_sense),
    .operand_a(operand_a[0]),
    .operand_b(operand_b[0]),
    .pred_bit(pred_bit[0]),
    .pass_data_r1(data_r1[0]),
    .pass_cond_r1(cond_r1[0]),
    .enable_r4(enable_r4),
    .data_r5(data_r5[0]),
    .cond_r5(cond_r5[0])
  );

  spf_stripe_pe #(.HAS_MUL(1'b0)) u_pe1 (
    .clk(clk),
    .gclk_r2(gclk_r2),
    .gclk_r3(gclk_r3),
    .gclk_r4(gclk_r4),
    .opcode_r1(word_r1[1].opcode),
    .pred_en_r1(word_r1[1].pred_en),
    .pred_sense_r1(word_r1[1].pred_sense),
    .operand_a(operand_a[1]),
    .operand_b(operand_b[1]),
    .pred_bit(pred_bit[1]),
    .pass_data_r1(data_r1[1]),
    .pass_cond_r1(cond_r1[1]),
    .enable_r4(enable_r4),
    .data_r5(data_r5[1]),
    .cond_r5(cond_r5[1])
  );

  spf_stripe_pe #(.HAS_MUL(1'b1)) u_pe2 (
    .clk(clk),
    .gclk_r2(gclk_r2),
    .gclk_r3(gclk_r3),
    .gclk_r4(gclk_r4),
    .opcode_r1(word_r1[2].opcode),
    .pred_en_r1(word_r1[2].pred_en),
    .pred_sense_r1(word_r1[2].pred_sense),
    .operand_a(operand_a[2]),
    .operand_b(operand_b[2]),
    .pred_bit(pred_bit[2]),
    .pass_data_r1(data_r1[2]),
    .pass_cond_r1(cond_r1[2]),
    .enable_r4(enable_r4),
    .data_r5(data_r5[2]),
    .cond_r5(cond_r5[2])
  );

  spf_stripe_pe #(.HAS_MUL(1'b0)) u_pe3 (
    .clk(clk),
    .gclk_r2(gclk_r2),
    .gclk_r3(gclk_r3),
    .gclk_r4(gclk_r4),
    .opcode_r1(word_r1[3].opcode),
    .pred_en_r1(word_r1[3].pred_en),
    .pred_sense_r1(word_r1[3].pred_sense),
    .operand_a(operand_a[3]),
    .operand_b(operand_b[3]),
    .pred_bit(pred_bit[3]),
    .pass_data_r1(data_r1[3]),
    .pass_cond_r1(cond_r1[3]),
    .enable_r4(enable_r4),
    .data_r5(data_r5[3]),
    .cond_r5(cond_r5[3])
  );

  spf_stripe_pe #(.HAS_MUL(1'b1)) u_pe4 (
    .clk(clk),
    .gclk_r2(gclk_r2),
    .gclk_r3(gclk_r3),
    .gclk_r4(gclk_r4),
    .opcode_r1(word_r1[4].opcode),
    .pred_en_r1(word_r1[4].pred_en),
    .pred_sense_r1(word_r1[4].pred_sense),
    .operand_a(operand_a[4]),
    .operand_b(operand_b[4]),
    .pred_bit(pred_bit[4]),
    .pass_data_r1(data_r1[4]),
    .pass_cond_r1(cond_r1[4]),
    .enable_r4(enable_r4),
    .data_r5(data_r5[4]),
    .cond_r5(cond_r5[4])
  );

  spf_stripe_pe #(.HAS_MUL(1'b0)) u_pe5 (
    .clk(clk),
    .gclk_r2(gclk_r2),
    .gclk_r3(gclk_r3),
    .gclk_r4(gclk_r4),
    .opcode_r1(word_r1[5].opcode),
    .pred_en_r1(word_r1[5].pred_en),
    .pred_sense_r1(word_r1[5].pred_sense),
    .operand_a(operand_a[5]),
    .operand_b(operand_b[5]),
    .pred_bit(pred_bit[5]),
    .pass_data_r1(data_r1[5]),
    .pass_cond_r1(cond_r1[5]),
    .enable_r4(enable_r4),
    .data_r5(data_r5[5]),
    .cond_r5(cond_r5[5])
  );

  spf_stripe_pe #(.HAS_MUL(1'b1)) u_pe6 (
    .clk(clk),
    .gclk_r2(gclk_r2),
    .gclk_r3(gclk_r3),
    .gclk_r4(gclk_r4),
    .opcode_r1(word_r1[6].opcode),
    .pred_en_r1(word_r1[6].pred_en),
    .pred_sense_r1(word_r1[6].pred_sense),
    .operand_a(operand_a[6]),
    .operand_b(operand_b[6]),
    .pred_bit(pred_bit[6]),
    .pass_data_r1(data_r1[6]),
    .pass_cond_r1(cond_r1[6]),
    .enable_r4(enable_r4),
    .data_r5(data_r5[6]),
    .cond_r5(cond_r5[6])
  );

  spf_stripe_pe #(.HAS_MUL(1'b0)) u_pe7 (
    .clk(clk),
    .gclk_r2(gclk_r2),
    .gclk_r3(gclk_r3),
    .gclk_r4(gclk_r4),
    .opcode_r1(word_r1[7].opcode),
    .pred_en_r1(word_r1[7].pred_en),
    .pred_sense_r1(word_r1[7].pred_sense),
    .operand_a(operand_a[7]),
    .operand_b(operand_b[7]),
    .pred_bit(pred_bit[7]),
    .pass_data_r1(data_r1[7]),
    .pass_cond_r1(cond_r1[7]),
    .enable_r4(enable_r4),
    .data_r5(data_r5[7]),
    .cond_r5(cond_r5[7])
  );

  // East pins
  assign e_valid = valid_r5;
  assign e_last = last_r5;
  assign e_data = data_r5;
  assign e_cond = cond_r5;
  assign e_cfg_valid = cfg_valid_r1;
  assign e_cfg_target = {1'b0, cfg_target_r1};
  assign e_cfg_slot = cfg_slot_r1;
  assign e_cfg_pe = cfg_pe_r1;
  assign e_cfg_data = cfg_data_r1;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
