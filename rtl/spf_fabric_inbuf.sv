// Input buffer

module spf_fabric_inbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         mem_write_enable,
  output logic [5:0]   mem_write_address,
  output logic [127:0] mem_write_data,
  output logic         mem_read_enable,
  output logic [5:0]   mem_read_address,
  input  logic [127:0] mem_read_data,

  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         head_user,
  output logic         head_last,
  input  logic         head_pop
);

  localparam int DEPTH = 64;
  localparam int STAGE_ENTRIES = 3;

  logic         accept;
  logic         tready_q;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_user;
  logic         in_last;

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   reserved;
  logic [6:0]   reserved_after_read;
  logic [6:0]   stored;
  logic [DEPTH-1:0] user_mem;
  logic [DEPTH-1:0] last_mem;

  logic         read_issue;
  logic         read_pending;
  logic         read_user;
  logic         read_last;

  logic [127:0] stage_data [STAGE_ENTRIES];
  logic [STAGE_ENTRIES-1:0] stage_user;
  logic [STAGE_ENTRIES-1:0] stage_last;
  logic [1:0]   stage_head;
  logic [1:0]   stage_tail;
  logic [1:0]   stage_count;

  // Register the stream
  assign accept = s_axis_tvalid & tready_q;
  assign s_axis_tready = tready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_user <= s_axis_tuser;
    in_last <= s_axis_tlast;
  end

  // Count the beats accepted and not yet read
  // The ready flag is decided from the count less this cycle's read, so the
  // stream valid only steers the last multiplexer before the flop.
  assign reserved_after_read = reserved - {6'd0, read_issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 7'd0;
    end else begin
      reserved <= reserved_after_read + {6'd0, accept};
    end
  end

  // Drop the ready flag one cycle ahead of the rest of the top
  // The synchronized reset clears it at the edge where the registered top
  // reset asserts, so no beat is taken in a cycle in which the top is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_sync_n) begin
      tready_q <= 1'b0;
    end else begin
      if (accept) begin
        tready_q <= (reserved_after_read < 7'(DEPTH - 1));
      end else begin
        tready_q <= (reserved_after_read < 7'(DEPTH));
      end
    end
  end

  // Write every beat into the memories
  assign mem_write_enable = in_valid;
  assign mem_write_address = write_pointer;
  assign mem_write_data = in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
    end else if (in_valid) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      user_mem[write_pointer] <= in_user;
      last_mem[write_pointer] <= in_last;
    end
  end

  // Count the entries written and not yet read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 7'd0;
    end else begin
      stored <= stored + {6'd0, in_valid} - {6'd0, read_issue};
    end
  end

  // Read ahead while the head stage has room for every read in flight
  assign read_issue = (stored != 7'd0) && ({1'b0, stage_count} + {2'd0, read_pending} < 3'(STAGE_ENTRIES));
  assign mem_read_enable = read_issue;
  assign mem_read_address = read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 6'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_user <= user_mem[read_pointer];
    read_last <= last_mem[read_pointer];
  end

  // Capture each read into the head stage
  always_ff @(posedge clk) begin
    if (read_pending) begin
      stage_data[stage_tail] <= mem_read_data;
      stage_user[stage_tail] <= read_user;
      stage_last[stage_tail] <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_head <= 2'd0;
      stage_tail <= 2'd0;
      stage_count <= 2'd0;
    end else begin
      if (read_pending) begin
        stage_tail <= (stage_tail == 2'd2) ? 2'd0 : stage_tail + 2'd1;
      end
      if (head_pop) begin
        stage_head <= (stage_head == 2'd2) ? 2'd0 : stage_head + 2'd1;
      end
      stage_count <= stage_count + {1'b0, read_pending} - {1'b0, head_pop};
    end
  end

  // Present the oldest beat
  assign head_valid = (stage_count != 2'd0);

  always_comb begin
    case (stage_head)
      2'd0: begin
        head_data = stage_data[0];
        head_user = stage_user[0];
        head_last = stage_last[0];
      end
      2'd1: begin
        head_data = stage_data[1];
        head_user = stage_user[1];
        head_last = stage_last[1];
      end
      default: begin
        head_data = stage_data[2];
        head_user = stage_user[2];
        head_last = stage_last[2];
      end
    endcase
  end

endmodule
