// Output drain

module spf_fabric_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  input  logic         row_available,
  output logic         row_read,
  input  logic [127:0] mem_read_data,
  input  logic [7:0]   read_cond,
  input  logic         read_last,

  input  logic         ack_valid,
  input  logic [45:0]  ack_entry,
  output logic         ack_pop,

  output logic         credit_return,

  output logic [127:0] m_axis_tdata,
  output logic [8:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  localparam int STAGE_ENTRIES = 3;

  logic         space;
  logic         ack_due;
  logic [7:0]   rows_read;

  logic         arrival_valid;
  logic         arrival_ack;
  logic [37:0]  arrival_fields;

  logic [127:0] entry_data [STAGE_ENTRIES];
  logic [7:0]   entry_cond [STAGE_ENTRIES];
  logic [37:0]  entry_fields [STAGE_ENTRIES];
  logic [STAGE_ENTRIES-1:0] entry_last;
  logic [STAGE_ENTRIES-1:0] entry_ack;
  logic [1:0]   head;
  logic [1:0]   tail;
  logic [1:0]   count;

  logic [127:0] head_data;
  logic [7:0]   head_cond;
  logic [37:0]  head_fields;
  logic         head_last;
  logic         head_ack;
  logic [3:0]   head_command;
  logic [3:0]   head_status;
  logic [2:0]   head_program;
  logic [2:0]   head_slot;
  logic [7:0]   head_mask;
  logic [15:0]  head_tag;

  logic         out_load;
  logic         out_clk;
  logic         out_ack;
  logic [7:0]   out_cond;
  logic         stage_pop;

  // Issue a read or an acknowledge only while the stage has room for it
  // The decision looks at registered occupancy alone, so a stall on the
  // stream is seen one cycle late and the stage absorbs the read in flight.
  assign space = ({1'b0, count} + {2'd0, arrival_valid}) < 3'(STAGE_ENTRIES);
  assign ack_due = ack_valid && (ack_entry[45:38] == rows_read);
  assign ack_pop = space && ack_due;
  assign row_read = space && !ack_due && row_available;
  assign credit_return = row_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      rows_read <= 8'd0;
    end else begin
      arrival_valid <= ack_pop || row_read;
      if (row_read) begin
        rows_read <= rows_read + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    arrival_ack <= ack_pop;
    if (ack_pop) begin
      arrival_fields <= ack_entry[37:0];
    end
  end

  // Fill the stage in issue order
  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      entry_ack[tail] <= arrival_ack;
      entry_last[tail] <= read_last;
      entry_cond[tail] <= read_cond;
      entry_fields[tail] <= arrival_fields;
    end
    if (arrival_valid && !arrival_ack) begin
      entry_data[tail] <= mem_read_data;
    end
  end

  // Move the oldest entry into the output register when it is free
  assign out_load = !m_axis_tvalid || m_axis_tready;
  assign stage_pop = out_load && (count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 2'd0;
    end else begin
      if (stage_pop) begin
        head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
      end
      if (arrival_valid) begin
        tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
      end
      count <= count + {1'b0, arrival_valid} - {1'b0, stage_pop};
    end
  end

  always_comb begin
    case (head)
      2'd0: begin
        head_data = entry_data[0];
        head_cond = entry_cond[0];
        head_fields = entry_fields[0];
        head_last = entry_last[0];
        head_ack = entry_ack[0];
      end
      2'd1: begin
        head_data = entry_data[1];
        head_cond = entry_cond[1];
        head_fields = entry_fields[1];
        head_last = entry_last[1];
        head_ack = entry_ack[1];
      end
      default: begin
        head_data = entry_data[2];
        head_cond = entry_cond[2];
        head_fields = entry_fields[2];
        head_last = entry_last[2];
        head_ack = entry_ack[2];
      end
    endcase
  end

  assign {head_tag, head_mask, head_slot, head_program, head_status, head_command} = head_fields;

  // Drive the stream from flops
  // The valid flag drops one cycle ahead of the rest of the top, at the edge
  // where the registered top reset asserts. The sideband flags are cleared so
  // that they are known before the first beat.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_sync_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_load) begin
      m_axis_tvalid <= (count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      out_ack <= 1'b0;
    end else begin
      if (stage_pop) begin
        m_axis_tlast <= head_ack || head_last;
        out_ack <= head_ack;
      end
    end
  end

  // Clock the data through a gate that opens whenever the register is free
  // The gate keeps m_axis_tready off the data flops, so the late stream input
  // drives one gate enable instead of a 137-bit load enable. An empty stage
  // loads stale data, which the valid flag covers.
  spf_clock_gate u_output_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_cond <= head_ack ? 8'd0 : head_cond;
    if (head_ack) begin
      m_axis_tdata <= {80'd0, head_tag, head_mask, 5'd0, head_slot, 5'd0, head_program, head_status, head_command};
    end else begin
      m_axis_tdata <= head_data;
    end
  end

  assign m_axis_tuser = {out_cond, out_ack};

endmodule
