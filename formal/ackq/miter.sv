// Acknowledge queue against a plain queue

module miter #(
  parameter int WIDTH = 46,
  parameter int ENTRIES = 48
) (
  input logic             clk,
  input logic             rst_n,
  input logic             push,
  input logic [WIDTH-1:0] push_entry,
  input logic             pop
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic             full;
  logic             head_valid;
  logic [WIDTH-1:0] head_entry;

  spf_fabric_ackq #(
    .WIDTH(WIDTH),
    .ENTRIES(ENTRIES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_entry(push_entry),
    .full(full),
    .pop(pop),
    .head_valid(head_valid),
    .head_entry(head_entry)
  );

  // Reference queue, read at its head as the queue was before its head register
  logic [WIDTH-1:0]      ref_entry [ENTRIES];
  logic [INDEX_BITS-1:0] ref_head;
  logic [INDEX_BITS-1:0] ref_tail;
  logic [COUNT_BITS-1:0] ref_count;

  always_ff @(posedge clk) begin
    if (push) begin
      ref_entry[ref_tail] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_head <= '0;
      ref_tail <= '0;
      ref_count <= '0;
    end else begin
      if (push) begin
        ref_tail <= (ref_tail == INDEX_BITS'(ENTRIES - 1)) ? '0 : ref_tail + 1'b1;
      end
      if (pop) begin
        ref_head <= (ref_head == INDEX_BITS'(ENTRIES - 1)) ? '0 : ref_head + 1'b1;
      end
      ref_count <= ref_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  logic ref_full;
  logic ref_valid;
  assign ref_full = (ref_count == COUNT_BITS'(ENTRIES));
  assign ref_valid = (ref_count != '0);

  // Start in reset
  logic started = 1'b0;
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The parser pushes only while the queue has room, and the drain pops only
  // a waiting entry
  always_comb begin
    if (rst_n) begin
      assume (!(push && ref_full));
      assume (!(pop && !ref_valid));
    end
  end

  // The ports agree after reset
  logic checked = 1'b0;
  always_ff @(posedge clk) begin
    checked <= started && rst_n;
  end

  always_comb begin
    if (checked) begin
      assert (full == ref_full);
      assert (head_valid == ref_valid);
      if (ref_valid) begin
        assert (head_entry == ref_entry[ref_head]);
      end
    end
  end

`ifndef OUTPUTS_ONLY
  // An entry is live when it lies within ref_count places from the head
  logic [ENTRIES-1:0] live;
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (i >= int'(ref_head)) begin
        live[i] = (i - int'(ref_head)) < int'(ref_count);
      end else begin
        live[i] = (i + ENTRIES - int'(ref_head)) < int'(ref_count);
      end
    end
  end

  // Relate the states, so that the proof is inductive
  always_comb begin
    if (checked) begin
      assert (ref_count <= COUNT_BITS'(ENTRIES));
      assert (ref_head < INDEX_BITS'(ENTRIES));
      assert (int'(ref_tail) == (int'(ref_head) + int'(ref_count)) % ENTRIES);
      assert (dut.count == ref_count);
      assert (dut.write_index == ref_tail);
      assert (dut.next_index == ((ref_head == INDEX_BITS'(ENTRIES - 1)) ? '0 : ref_head + 1'b1));
      for (int i = 0; i < ENTRIES; i++) begin
        if (live[i]) begin
          assert (dut.store[i] == ref_entry[i]);
        end
      end
    end
  end
`endif

endmodule
