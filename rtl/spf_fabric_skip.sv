// Skip controller and condition network

module spf_fabric_skip
  import spf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     store_write,
  input  logic [4:0]               store_beat,
  input  logic [127:0]             store_data,
  input  logic                     summary_clear,
  input  logic                     mask_start,
  input  logic [7:0]               skip_request,
  output logic                     mask_done,
  output logic [7:0]               mask_result,

  input  logic                     program_invalidate,
  input  logic                     program_commit,
  input  logic [2:0]               program_index,
  output logic [7:0]               program_valid,
  output logic [7:0][7:0]          program_mask,

  input  logic                     slot_record,
  input  logic [CTX_BITS-1:0]      slot_index,
  input  logic [7:0]               slot_record_mask,
  output logic [CONTEXTS-1:0]      slot_loaded,
  output logic [CONTEXTS-1:0][7:0] slot_mask,

  input  logic                     select,
  output logic                     selected,
  input  logic [7:0]               selection_mask,
  input  logic [CTX_BITS-1:0]      selection_context,
  output logic [7:0]               next_mask,
  output logic [CTX_BITS-1:0]      next_context
);

  logic [7:0][7:0] sets;
  logic [7:0][7:0] kills;
  logic [7:0][7:0] consumes;
  logic [7:0]      beat_sets;
  logic [7:0]      beat_kills;
  logic [7:0]      beat_consumes;
  logic [2:0]      beat_stripe;

  logic            mask_busy;
  logic [2:0]      mask_stripe;
  logic [7:0]      demand;
  logic [7:0]      skip_q;
  logic            stripe_runs;
  logic [7:0]      select_mask;

  // Summarize the two element words of one payload beat
  // An element counts only when its effective opcode is not PASS (unused
  // opcodes, and MUL on odd elements, act as PASS).
  always_comb begin
    logic [WORD_BITS-1:0] word;
    logic [OPCODE_BITS-1:0] opcode;
    logic [2:0] element;
    logic active;
    logic compare;
    beat_sets = '0;
    beat_kills = '0;
    beat_consumes = '0;
    for (int half = 0; half < 2; half++) begin
      word = store_data[64*half +: WORD_BITS];
      opcode = word[OPCODE_MSB:OPCODE_LSB];
      element = {store_beat[1:0], half[0]};
      active = (opcode != OP_PASS) && (opcode <= OP_MUL) && !((opcode == OP_MUL) && element[0]);
      compare = (opcode >= OP_CMPEQ) && (opcode <= OP_CMPLE);
      if (active && word[PRED_EN_BIT]) begin
        beat_consumes[word[PRED_SRC_MSB:PRED_SRC_LSB]] = 1'b1;
      end
      if (active && compare) begin
        beat_sets[element] = 1'b1;
        beat_kills[element] = !word[PRED_EN_BIT];
      end
    end
  end

  assign beat_stripe = store_beat[4:2];

  // Accumulate the condition summary of the program being stored
  always_ff @(posedge clk) begin
    if (summary_clear) begin
      sets <= '0;
      kills <= '0;
      consumes <= '0;
    end else if (store_write) begin
      sets[beat_stripe] <= sets[beat_stripe] | beat_sets;
      kills[beat_stripe] <= kills[beat_stripe] | beat_kills;
      consumes[beat_stripe] <= consumes[beat_stripe] | beat_consumes;
    end
  end

  // Walk the stripes from east to west, one a cycle
  // A skip-requested stripe still runs when it sets a condition bit that a
  // later running stripe consumes before a running compare overwrites it.
  assign stripe_runs = !skip_q[mask_stripe] || ((sets[mask_stripe] & demand) != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_busy <= 1'b0;
      mask_done <= 1'b0;
    end else begin
      mask_done <= mask_busy && (mask_stripe == 3'd0);
      if (mask_start) begin
        mask_busy <= 1'b1;
      end else if (mask_stripe == 3'd0) begin
        mask_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mask_start) begin
      mask_stripe <= 3'd7;
      demand <= 8'd0;
      mask_result <= 8'd0;
      skip_q <= skip_request;
    end else if (mask_busy) begin
      mask_stripe <= mask_stripe - 3'd1;
      mask_result[mask_stripe] <= stripe_runs;
      if (stripe_runs) begin
        demand <= (demand & ~kills[mask_stripe]) | consumes[mask_stripe];
      end
    end
  end

  // Keep the valid bit and effective mask of every program
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_valid <= 8'd0;
    end else if (program_invalidate) begin
      program_valid[program_index] <= 1'b0;
    end else if (program_commit) begin
      program_valid[program_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (program_commit) begin
      program_mask[program_index] <= mask_result;
    end
  end

  // Keep the mask that each loaded slot was written with
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_loaded <= '0;
    end else if (slot_record) begin
      slot_loaded[slot_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_record) begin
      slot_mask[slot_index] <= slot_record_mask;
    end
  end

  // Load the first control register group on a SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= 1'b0;
    end else if (select) begin
      selected <= 1'b1;
    end
  end

  always_comb begin
    select_mask = 8'd0;
    for (int s = 0; s < CONTEXTS; s++) begin
      if (slot_index == CTX_BITS'(s)) begin
        select_mask = slot_mask[s];
      end
    end
  end

  assign next_mask = select ? select_mask : selection_mask;
  assign next_context = select ? slot_index : selection_context;

endmodule
