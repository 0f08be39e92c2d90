// Row feeder

module spf_fabric_feeder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         row_issue,
  input  logic [127:0] row_data,
  input  logic         row_last,
  input  logic         credit_return,
  output logic         credit_available,
  output logic [7:0]   rows_issued,

  output logic         w_valid,
  output logic         w_last,
  output logic [127:0] w_data,
  output logic [7:0]   w_cond
);

  localparam int CREDITS = 64;

  logic [6:0] credits;

  // Drive stripe 0 straight from the head of the input buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= row_issue;
    end
  end

  // Follow the head without an enable, since it moves only when a beat is taken
  always_ff @(posedge clk) begin
    w_data <= row_data;
    w_last <= row_last;
  end

  assign w_cond = 8'd0;

  // Spend a credit per row and take back one per returned row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 7'(CREDITS);
    end else begin
      credits <= credits - {6'd0, row_issue} + {6'd0, credit_return};
    end
  end

  assign credit_available = (credits != 7'd0);

  // Count rows for the acknowledge tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_issued <= 8'd0;
    end else if (row_issue) begin
      rows_issued <= rows_issued + 8'd1;
    end
  end

endmodule
