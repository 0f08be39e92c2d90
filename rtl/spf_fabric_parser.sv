// Stream parser

module spf_fabric_parser
  import spf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     head_valid,
  input  logic [127:0]             head_data,
  input  logic                     head_user,
  input  logic                     head_last,
  output logic                     head_pop,

  input  logic                     credit_available,
  input  logic [7:0]               rows_issued,
  output logic                     row_issue,

  input  logic                     loader_busy,
  output logic                     loader_start,

  input  logic                     ack_full,
  output logic                     ack_push,
  output logic [45:0]              ack_entry,

  output logic                     store_write,
  output logic [7:0]               store_address,
  output logic [127:0]             store_data,

  output logic                     summary_clear,
  output logic                     mask_start,
  output logic [7:0]               skip_request,
  input  logic                     mask_done,
  input  logic [7:0]               mask_result,

  output logic                     program_invalidate,
  output logic                     program_commit,
  output logic [2:0]               program_index,
  input  logic [7:0]               program_valid,
  input  logic [7:0][7:0]          program_mask,

  output logic                     slot_record,
  output logic [CTX_BITS-1:0]      slot_index,
  output logic [7:0]               slot_record_mask,
  input  logic [CONTEXTS-1:0]      slot_loaded,
  input  logic [CONTEXTS-1:0][7:0] slot_mask,

  output logic                     select,
  input  logic                     selected,
  input  logic [CTX_BITS-1:0]      selected_slot
);

  localparam logic [3:0] CMD_STORE = 4'd1;
  localparam logic [3:0] CMD_LOAD = 4'd2;
  localparam logic [3:0] CMD_SELECT = 4'd3;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_COMMAND = 4'd1;
  localparam logic [3:0] STATUS_LENGTH = 4'd2;
  localparam logic [3:0] STATUS_RANGE = 4'd3;
  localparam logic [3:0] STATUS_SELECTED = 4'd4;
  localparam logic [3:0] STATUS_INVALID = 4'd5;
  localparam logic [3:0] STATUS_EMPTY = 4'd6;

  localparam int PAYLOAD_BEATS = 32;

  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_OPEN,
    PARSE_SETTLE,
    PARSE_MASK
  } parse_state_t;

  parse_state_t state;

  logic [3:0]  head_command;
  logic [2:0]  head_program;
  logic [2:0]  head_slot;
  logic [7:0]  head_skip;
  logic [15:0] head_tag;
  logic        head_legal;
  logic        head_store;
  logic        head_load;
  logic        head_select;
  logic [7:0]  slot_loaded_all;
  logic [7:0][7:0] slot_mask_all;
  logic        slot_in_range;
  logic        slot_is_selected;
  logic [3:0]  header_status;
  logic [7:0]  header_mask;

  logic        take_row;
  logic        take_header;
  logic        header_alone;
  logic        open_beat;
  logic        open_close;
  logic        open_end;
  logic        store_complete;

  logic [3:0]  packet_command;
  logic [2:0]  packet_program;
  logic [2:0]  packet_slot;
  logic [15:0] packet_tag;
  logic [7:0]  packet_rows;
  logic [5:0]  packet_beats;
  logic        packet_legal;
  logic        packet_store;

  logic [3:0]  ack_command;
  logic [3:0]  ack_status;
  logic [2:0]  ack_program;
  logic [2:0]  ack_slot;
  logic [7:0]  ack_mask;
  logic [15:0] ack_tag;
  logic [7:0]  ack_rows;

  // Decode the header fields at the head
  assign head_command = head_data[3:0];
  assign head_program = head_data[10:8];
  assign head_slot = head_data[18:16];
  assign head_skip = head_data[31:24];
  assign head_tag = head_data[47:32];
  assign head_store = (head_command == CMD_STORE);
  assign head_load = (head_command == CMD_LOAD);
  assign head_select = (head_command == CMD_SELECT);
  assign head_legal = head_store || head_load || head_select;

  // Widen the slot records to every slot number a header can carry
  for (genvar s = 0; s < 8; s++) begin : g_slot
    if (s < CONTEXTS) begin : g_used
      assign slot_loaded_all[s] = slot_loaded[s];
      assign slot_mask_all[s] = slot_mask[s];
    end else begin : g_unused
      assign slot_loaded_all[s] = 1'b0;
      assign slot_mask_all[s] = 8'd0;
    end
  end

  assign slot_in_range = ({1'b0, head_slot} < 4'(CONTEXTS));
  assign slot_is_selected = selected && (head_slot == 3'(selected_slot));

  // Check a packet of one beat in the specified order
  always_comb begin
    header_status = STATUS_OK;
    header_mask = 8'd0;
    if (!head_legal) begin
      header_status = STATUS_BAD_COMMAND;
    end else if (head_store) begin
      header_status = STATUS_LENGTH;
    end else if (!slot_in_range) begin
      header_status = STATUS_RANGE;
    end else if (head_load && slot_is_selected) begin
      header_status = STATUS_SELECTED;
    end else if (head_load && !program_valid[head_program]) begin
      header_status = STATUS_INVALID;
    end else if (head_select && !slot_loaded_all[head_slot]) begin
      header_status = STATUS_EMPTY;
    end else if (head_load) begin
      header_mask = program_mask[head_program];
    end else begin
      header_mask = slot_mask_all[head_slot];
    end
  end

  // Take a row while a credit is free, also in the cycle in which it closes an open packet
  assign take_row = ((state == PARSE_IDLE) || (state == PARSE_OPEN)) && head_valid && !head_user && credit_available;
  assign take_header = (state == PARSE_IDLE) && head_valid && head_user && !loader_busy && !ack_full;
  assign header_alone = take_header && head_last;
  assign open_beat = (state == PARSE_OPEN) && head_valid && head_user;
  assign open_close = (state == PARSE_OPEN) && head_valid && !head_user;
  assign open_end = open_close || (open_beat && head_last);
  assign store_complete = open_beat && head_last && packet_store && (packet_beats == 6'(PAYLOAD_BEATS - 1));

  assign head_pop = take_row || take_header || open_beat;
  assign row_issue = take_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PARSE_IDLE;
    end else begin
      case (state)
        PARSE_IDLE: begin
          if (take_header && !head_last) begin
            state <= PARSE_OPEN;
          end
        end
        PARSE_OPEN: begin
          if (store_complete) begin
            state <= PARSE_SETTLE;
          end else if (open_end) begin
            state <= PARSE_IDLE;
          end
        end
        PARSE_SETTLE: begin
          state <= PARSE_MASK;
        end
        default: begin
          if (mask_done) begin
            state <= PARSE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the header of an open packet
  always_ff @(posedge clk) begin
    if (take_header) begin
      packet_command <= head_command;
      packet_program <= head_program;
      packet_slot <= head_slot;
      packet_tag <= head_tag;
      packet_rows <= rows_issued;
      packet_legal <= head_legal;
      packet_store <= head_store;
      skip_request <= head_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      packet_beats <= 6'd0;
    end else if (open_beat && (packet_beats != 6'h3f)) begin
      packet_beats <= packet_beats + 6'd1;
    end
  end

  // Write the first 32 payload beats of a STORE into the store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= 1'b0;
    end else begin
      store_write <= open_beat && packet_store && (packet_beats < 6'(PAYLOAD_BEATS));
    end
  end

  always_ff @(posedge clk) begin
    store_address <= {packet_program, packet_beats[4:0]};
    store_data <= head_data;
  end

  // Clear the condition summary in the cycle after a STORE header
  // The first payload beat reaches the summary two cycles after the header, so
  // the registered clear keeps the wide reset off the head decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_clear <= 1'b0;
    end else begin
      summary_clear <= take_header && head_store;
    end
  end

  // Carry out the packet
  assign program_invalidate = take_header && head_store;
  assign mask_start = (state == PARSE_SETTLE);
  assign program_commit = (state == PARSE_MASK) && mask_done;
  assign program_index = (state == PARSE_IDLE) ? head_program : packet_program;

  assign loader_start = header_alone && head_load && (header_status == STATUS_OK);
  assign slot_record = loader_start;
  assign select = header_alone && head_select && (header_status == STATUS_OK);
  assign slot_index = head_slot[CTX_BITS-1:0];
  assign slot_record_mask = program_mask[head_program];

  // Queue one acknowledge per packet
  assign ack_push = header_alone || (open_end && !store_complete) || program_commit;

  always_comb begin
    if (state == PARSE_IDLE) begin
      ack_command = head_command;
      ack_status = header_status;
      ack_program = head_program;
      ack_slot = head_slot;
      ack_mask = header_mask;
      ack_tag = head_tag;
      ack_rows = rows_issued;
    end else begin
      ack_command = packet_command;
      ack_status = packet_legal ? STATUS_LENGTH : STATUS_BAD_COMMAND;
      ack_program = packet_program;
      ack_slot = packet_slot;
      ack_mask = 8'd0;
      ack_tag = packet_tag;
      ack_rows = packet_rows;
      if (state == PARSE_MASK) begin
        ack_status = STATUS_OK;
        ack_mask = mask_result;
      end
    end
  end

  assign ack_entry = {ack_rows, ack_tag, ack_mask, ack_slot, ack_program, ack_status, ack_command};

endmodule
