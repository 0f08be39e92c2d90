// Output buffer

module spf_fabric_outbuf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         e_valid,
  input  logic         e_last,
  input  logic [127:0] e_data,
  input  logic [7:0]   e_cond,

  output logic         mem_write_enable,
  output logic [5:0]   mem_write_address,
  output logic [127:0] mem_write_data,
  output logic         mem_read_enable,
  output logic [5:0]   mem_read_address,

  output logic         row_available,
  input  logic         row_read,
  output logic [7:0]   read_cond,
  output logic         read_last
);

  localparam int DEPTH = 64;

  logic         capture_valid;
  logic         capture_last;
  logic [127:0] capture_data;
  logic [7:0]   capture_cond;

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   stored;
  logic [7:0]   cond_mem [DEPTH];
  logic [DEPTH-1:0] last_mem;

  // Register the east pins of stripe 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_last <= e_last;
    capture_data <= e_data;
    capture_cond <= e_cond;
  end

  // Write every row
  assign mem_write_enable = capture_valid;
  assign mem_write_address = write_pointer;
  assign mem_write_data = capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
    end else if (capture_valid) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      cond_mem[write_pointer] <= capture_cond;
      last_mem[write_pointer] <= capture_last;
    end
  end

  // Count the rows written and not yet read
  // The credits bound the rows in the fabric and the buffer to 64, so a write
  // never meets a read of the same entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 7'd0;
    end else begin
      stored <= stored + {6'd0, capture_valid} - {6'd0, row_read};
    end
  end

  assign row_available = (stored != 7'd0);

  // Read one row for the drain
  assign mem_read_enable = row_read;
  assign mem_read_address = read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 6'd0;
    end else if (row_read) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_cond <= cond_mem[read_pointer];
    read_last <= last_mem[read_pointer];
  end

endmodule
