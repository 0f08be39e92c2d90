// Register file macro fakeregfile_64x64, simulation model

module fakeregfile_64x64 (
  rdata_out,
  wdata_in,
  raddr_in,
  waddr_in,
  wmask_in,
  wen_in,
  ren_in,
  wclk,
  rclk
);

  output reg [63:0] rdata_out;
  input      [63:0] wdata_in;
  input      [5:0]  raddr_in;
  input      [5:0]  waddr_in;
  input      [63:0] wmask_in;
  input             wen_in;
  input             ren_in;
  input             wclk;
  input             rclk;

  reg [63:0] mem [0:63];
  integer i;

  // Write the bits whose mask bit is 1 on the rising write clock
  // An unknown enable or address spoils the whole array, since the write
  // could have gone anywhere.
  always @(posedge wclk) begin
    if ((wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (i = 0; i < 64; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read on the rising read clock
  // A clock edge without a read leaves the output unknown, so that a use of
  // stale read data shows up in simulation. A read of the entry being written
  // at the same edge is unknown too, because the Liberty model gives no value
  // for it. This assumes that both clock pins are taken from one clock, as
  // they are in every instance of the design, where each is gated by its own
  // port's enable.
  always @(posedge rclk) begin
    if (ren_in !== 1'b1) begin
      rdata_out <= {64{1'bx}};
    end else if (wen_in && (waddr_in == raddr_in)) begin
      rdata_out <= {64{1'bx}};
    end else begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
