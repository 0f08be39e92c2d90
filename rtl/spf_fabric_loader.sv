// Context loader

module spf_fabric_loader
  import spf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       row_issue,
  input  logic                       selected,
  input  logic [CTX_BITS-1:0]        selected_slot,

  input  logic                       start,
  input  logic [CTX_BITS-1:0]        start_slot,
  input  logic [2:0]                 start_program,
  input  logic [7:0]                 start_mask,
  output logic                       busy,

  output logic                       mem_read,
  output logic [7:0]                 mem_address,
  input  logic [127:0]               mem_read_data,

  output logic                       cfg_valid,
  output logic [CFG_TARGET_BITS-1:0] cfg_target,
  output logic [CFG_SLOT_BITS-1:0]   cfg_slot,
  output logic [CFG_PE_BITS-1:0]     cfg_pe,
  output logic [CFG_BITS-1:0]        cfg_data
);

  // A row issued in cycle c reads its slot in stripe s at the end of cycle
  // c+1+5s, and the first word for stripe s reaches that stripe 9s cycles
  // after word 0 enters stripe 0, so a LOAD would already be safe right after
  // the last row on its slot. The hold covers that row's whole trip through
  // the stripes instead, which costs nothing while rows flow.
  localparam int HOLD_CYCLES = 48;
  localparam int TAIL_CYCLES = 8;

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_WAIT,
    LOAD_RUN,
    LOAD_TAIL
  } load_state_t;

  load_state_t          state;
  logic [5:0]           hold [CONTEXTS];
  logic                 slot_free;
  logic [CTX_BITS-1:0]  slot_q;
  logic [2:0]           program_q;
  logic [7:0]           mask_q;
  logic [6:0]           step;
  logic [5:0]           word;
  logic [3:0]           tail;
  logic                 read_pending;
  logic [127:0]         read_data_q;
  logic                 emit;

  // Restart a slot's hold whenever a row is issued on it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < CONTEXTS; s++) begin
        hold[s] <= 6'd0;
      end
    end else begin
      for (int s = 0; s < CONTEXTS; s++) begin
        if (row_issue && selected && (selected_slot == CTX_BITS'(s))) begin
          hold[s] <= 6'(HOLD_CYCLES - 1);
        end else if (hold[s] != 6'd0) begin
          hold[s] <= hold[s] - 6'd1;
        end
      end
    end
  end

  always_comb begin
    slot_free = 1'b0;
    for (int s = 0; s < CONTEXTS; s++) begin
      if (slot_q == CTX_BITS'(s)) begin
        slot_free = (hold[s] == 6'd0);
      end
    end
  end

  // Sequence one LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LOAD_IDLE;
    end else begin
      case (state)
        LOAD_IDLE: begin
          if (start) begin
            state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (slot_free) begin
            state <= LOAD_RUN;
          end
        end
        LOAD_RUN: begin
          if (step == 7'd65) begin
            state <= LOAD_TAIL;
          end
        end
        default: begin
          if (tail == 4'd0) begin
            state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (state != LOAD_IDLE);

  always_ff @(posedge clk) begin
    if (start) begin
      slot_q <= start_slot;
      program_q <= start_program;
      mask_q <= start_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (state != LOAD_RUN) begin
      step <= 7'd0;
    end else begin
      step <= step + 7'd1;
    end
  end

  // Wait for the last word to be written into stripe 7
  always_ff @(posedge clk) begin
    if (state != LOAD_TAIL) begin
      tail <= 4'(TAIL_CYCLES);
    end else begin
      tail <= tail - 4'd1;
    end
  end

  // Read two words every other cycle
  assign mem_read = (state == LOAD_RUN) && !step[0] && (step < 7'd64);
  assign mem_address = {program_q, step[5:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= mem_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data_q <= mem_read_data;
    end
  end

  // Send one word a cycle down the configuration chain
  assign word = 6'(step - 7'd2);
  assign emit = (state == LOAD_RUN) && (step >= 7'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= emit && mask_q[word[5:3]];
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      cfg_target <= CFG_TARGET_BITS'(1) << word[5:3];
      cfg_slot <= CFG_SLOT_BITS'(slot_q);
      cfg_pe <= word[2:0];
      cfg_data <= word[0] ? read_data_q[127:64] : read_data_q[63:0];
    end
  end

endmodule
