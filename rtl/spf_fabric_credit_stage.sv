// Credit return register above one stripe

module spf_fabric_credit_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic in_credit,
  output logic out_credit
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit <= 1'b0;
    end else begin
      out_credit <= in_credit;
    end
  end

endmodule
