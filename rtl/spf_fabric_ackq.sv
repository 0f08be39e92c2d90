// Acknowledge queue

module spf_fabric_ackq #(
  parameter int WIDTH = 46,
  parameter int ENTRIES = 48
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  output logic             full,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ENTRIES - 1);

  logic [WIDTH-1:0]      store [ENTRIES];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] next_index;
  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0]      next_entry;

  logic                  head_free;
  logic                  from_store;
  logic                  head_load;

  // Write every pushed entry into the store
  // The store's write enables then depend on the parser alone.
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_index] <= push_entry;
    end
  end

  // Read the entry after the head, at a registered index
  always_comb begin
    next_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (next_index == INDEX_BITS'(i)) begin
        next_entry = store[i];
      end
    end
  end

  // Load the head register when it is empty or popped
  // It takes the stored entry after the head when one waits, else the entry
  // being pushed, so the drain reads the head's row tag straight from flops.
  assign head_free = !head_valid || pop;
  assign from_store = pop && (count > COUNT_BITS'(1));
  assign head_load = head_free && (from_store || push);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry <= from_store ? next_entry : push_entry;
    end
  end

  // next_index points one entry past the head's place in the store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      next_index <= INDEX_BITS'(1);
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        next_index <= (next_index == LAST_INDEX) ? '0 : next_index + 1'b1;
      end
      if (head_free) begin
        head_valid <= from_store || push;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign full = (count == COUNT_BITS'(ENTRIES));

endmodule
