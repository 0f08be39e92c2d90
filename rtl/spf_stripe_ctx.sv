// Element context storage

module spf_stripe_ctx
  import spf_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                gclk_r1,
  input  logic [CONTEXTS-1:0] write_slot,
  input  word_t               write_word,
  input  logic [CTX_BITS-1:0] read_slot,
  output word_t               word_r1
);

  word_t [CONTEXTS-1:0] selected;
  word_t read_word;

  // Write each slot through its own clock gate
  for (genvar s = 0; s < CONTEXTS; s++) begin : g_slot
    logic slot_clk;
    word_t slot_word;

    spf_clock_gate u_cg_slot (
      .clk(clk),
      .enable(write_slot[s]),
      .test_enable(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= write_word;
    end

    assign selected[s] = (read_slot == CTX_BITS'(s)) ? slot_word : '0;
  end

  // Read the active slot
  always_comb begin
    read_word = '0;
    for (int s = 0; s < CONTEXTS; s++) begin
      read_word = read_word | selected[s];
    end
  end

  always_ff @(posedge gclk_r1) begin
    word_r1 <= read_word;
  end

endmodule
