// Fabric reset for the miters

module top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n,
  output logic top_rst_n
);

  logic [3:0] release_q;

  spf_reset_sync u_reset_sync (.clk, .rst_async_n(rst_n), .rst_sync_n);

  // Hold the top in reset four cycles longer, as spf_fabric does
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_q <= '0;
    end else begin
      release_q <= {release_q[2:0], 1'b1};
    end
  end

  assign top_rst_n = release_q[3];

endmodule
