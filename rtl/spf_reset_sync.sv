// Reset synchronizer

module spf_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Sample the asynchronous reset twice
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = stage2;

endmodule
