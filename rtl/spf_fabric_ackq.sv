// Acknowledge queue

module spf_fabric_ackq #(
  parameter int WIDTH = 45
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

  localparam int ENTRIES = 4;

  logic [WIDTH-1:0] entry [ENTRIES];
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign full = (count == 3'(ENTRIES));
  assign head_valid = (count != 3'd0);
  assign head_entry = entry[head];

endmodule
