// Fabric four-state reset check

module spf_fabric_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import spf_pkg::*;

  localparam real CLOCK_PERIOD = 0.904;
  localparam int RESET_CYCLES = 3;
  localparam int RESET_ACTS = 4;
  localparam int CYCLES = 420;
  localparam int SECOND_RESET = 260;
  localparam int SHOWN = 10;
  localparam int SEED = 11;

  localparam logic [3:0] STORE = 4'd1;
  localparam logic [3:0] LOAD = 4'd2;
  localparam logic [3:0] SELECT = 4'd3;

  typedef struct packed {
    logic [127:0] data;
    logic user;
    logic last;
  } beat_t;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [127:0] s_axis_tdata;
  logic [0:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [8:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;

  beat_t stream [$];
  int failures = 0;
  int checked_cycles = 0;
  int beats_in = 0;
  int rows_out = 0;
  int acks_out = 0;
  int enabled_cycles = 0;
  bit offer_held = 1'b0;

  spf_fabric dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  // Queue packets and rows
  function automatic logic [127:0] header(logic [3:0] command, int program_index, int slot, logic [7:0] skip, int tag);
    logic [127:0] word = '0;
    word[3:0] = command;
    word[10:8] = 3'(program_index);
    word[18:16] = 3'(slot);
    word[31:24] = skip;
    word[47:32] = 16'(tag);
    return word;
  endfunction

  function automatic logic [63:0] add_word(int element);
    logic [63:0] word = '0;
    word[OPCODE_MSB:OPCODE_LSB] = OP_ADD;
    word[SRC_A_MSB:SRC_A_LSB] = 3'(element);
    word[B_IMM_BIT] = 1'b1;
    word[IMM_MSB:IMM_LSB] = 16'(element + 1);
    return word;
  endfunction

  task automatic queue_rows(int count);
    for (int row = 0; row < count; row++) begin
      stream.push_back('{data: {4{$urandom, $urandom, $urandom, $urandom}}, user: 1'b0, last: 1'($urandom)});
    end
  endtask

  task automatic queue_packet(logic [3:0] command, int program_index, int slot, int tag);
    stream.push_back('{data: header(command, program_index, slot, 8'h00, tag), user: 1'b1, last: command != STORE});
    if (command == STORE) begin
      for (int beat = 0; beat < 32; beat++) begin
        stream.push_back('{data: {add_word(2 * beat + 1), add_word(2 * beat)}, user: 1'b1, last: beat == 31});
      end
    end
  endtask

  // Run a SELECT and LOAD that are refused, then STORE, LOAD and SELECT a program
  task automatic queue_session();
    queue_rows(6);
    queue_packet(SELECT, 0, 0, 1);
    queue_packet(LOAD, 0, 1, 2);
    queue_rows(4);
    queue_packet(STORE, 0, 0, 3);
    queue_packet(LOAD, 0, 1, 4);
    queue_packet(SELECT, 0, 1, 5);
    queue_rows(60);
  endtask

  // Report one unknown control signal
  task automatic flag(int cycle, string name, logic [63:0] value);
    if (failures < SHOWN) begin
      $display("xcheck_fabric: cycle %0d: %s is %b", cycle, name, value);
    end
    failures++;
  endtask

  // Check the top's control outputs, its controls into the tiles and memories, and the tiles' own
  // Ready, valid, reset and enable signals count as control, because an
  // unknown one spoils whatever follows it. Fields that steer something only
  // while their valid or enable is set (last, the acknowledge flag, the
  // configuration target, slot and element, memory addresses) are checked
  // then. Data, condition bits and the scan outputs are not checked.
  task automatic check_cycle(int cycle);
    if ($isunknown(s_axis_tready)) flag(cycle, "s_axis_tready", 64'(s_axis_tready));
    if ($isunknown(m_axis_tvalid)) flag(cycle, "m_axis_tvalid", 64'(m_axis_tvalid));
    if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tlast)) flag(cycle, "m_axis_tlast with m_axis_tvalid", 64'(m_axis_tlast));
    if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tuser[0])) flag(cycle, "m_axis_tuser[0] with m_axis_tvalid", 64'(m_axis_tuser[0]));

    if ($isunknown(dut.tile_rst_n)) flag(cycle, "tile rst_n", 64'(dut.tile_rst_n));
    if ($isunknown(dut.ctl_mask)) flag(cycle, "tile ctl_enable", 64'(dut.ctl_mask));
    if ($isunknown(dut.ctl_context)) flag(cycle, "tile ctl_context", 64'(dut.ctl_context));
    if ($isunknown(dut.chain_valid)) flag(cycle, "tile w_valid and e_valid", 64'(dut.chain_valid));
    if ($isunknown(dut.chain_cfg_valid)) flag(cycle, "tile w_cfg_valid and e_cfg_valid", 64'(dut.chain_cfg_valid));
    for (int stripe = 0; stripe <= STRIPES; stripe++) begin
      if (dut.chain_cfg_valid[stripe] === 1'b1 && $isunknown({dut.chain_cfg_target[stripe], dut.chain_cfg_slot[stripe], dut.chain_cfg_pe[stripe]})) begin
        flag(cycle, $sformatf("cfg target, slot or element with cfg_valid at stripe boundary %0d", stripe),
             64'({dut.chain_cfg_target[stripe], dut.chain_cfg_slot[stripe], dut.chain_cfg_pe[stripe]}));
      end
    end

    if ($isunknown({dut.inbuf_write_enable, dut.inbuf_read_enable})) flag(cycle, "input buffer enables", 64'({dut.inbuf_write_enable, dut.inbuf_read_enable}));
    if ($isunknown({dut.outbuf_write_enable, dut.outbuf_read_enable})) flag(cycle, "output buffer enables", 64'({dut.outbuf_write_enable, dut.outbuf_read_enable}));
    if ($isunknown({dut.cfgstore_enable, dut.store_write})) flag(cycle, "configuration store enables", 64'({dut.cfgstore_enable, dut.store_write}));
    if (dut.inbuf_write_enable === 1'b1 && $isunknown(dut.inbuf_write_address)) flag(cycle, "input buffer write address", 64'(dut.inbuf_write_address));
    if (dut.inbuf_read_enable === 1'b1 && $isunknown(dut.inbuf_read_address)) flag(cycle, "input buffer read address", 64'(dut.inbuf_read_address));
    if (dut.outbuf_write_enable === 1'b1 && $isunknown(dut.outbuf_write_address)) flag(cycle, "output buffer write address", 64'(dut.outbuf_write_address));
    if (dut.outbuf_read_enable === 1'b1 && $isunknown(dut.outbuf_read_address)) flag(cycle, "output buffer read address", 64'(dut.outbuf_read_address));
    if (dut.cfgstore_enable === 1'b1 && $isunknown(dut.cfgstore_address)) flag(cycle, "configuration store address", 64'(dut.cfgstore_address));

    checked_cycles++;
    enabled_cycles += int'(dut.ctl_mask[0][0] === 1'b1);
  endtask

  // Count the beats that each edge takes, from the values before it
  always @(posedge clk) begin
    offer_held <= s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      beats_in++;
      void'(stream.pop_front());
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (m_axis_tuser[0] === 1'b1) begin
        acks_out++;
        $display("xcheck_fabric: acknowledge, command %0d status %0d tag %0d", m_axis_tdata[3:0], m_axis_tdata[7:4], m_axis_tdata[47:32]);
      end else begin
        rows_out++;
      end
    end
  end

  // Drive the stream inputs of this cycle, data unknown while no beat is
  // offered. A beat once offered stays until it is taken. The consumer's
  // ready is unknown only before the first reset has acted, since it does not
  // share this reset.
  task automatic drive_stream(bit in_reset, bit ready_unknown);
    beat_t beat;
    if (in_reset || stream.size() == 0 || (!offer_held && $urandom_range(4) == 0)) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 'x;
      s_axis_tuser = 'x;
      s_axis_tlast = 1'bx;
    end else begin
      beat = stream[0];
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat.data;
      s_axis_tuser = beat.user;
      s_axis_tlast = beat.last;
    end
    m_axis_tready = ready_unknown ? 1'bx : 1'($urandom_range(5) != 0);
  endtask

  initial begin
    void'($urandom(SEED));
    scan_en = 1'b0;
    scan_in = 'x;
    rst_n = 1'b0;
    drive_stream(1'b1, 1'b1);
    $display("xcheck_fabric: every register starts unknown, rst_n low for %0d cycles", RESET_CYCLES);

    // Confirm the unknown start before the first edge, or the check would prove nothing
    #(CLOCK_PERIOD / 4);
    $display("xcheck_fabric: cycle 0, before the first edge: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid);
    if (!$isunknown(s_axis_tready) || !$isunknown(m_axis_tvalid)) begin
      $display("xcheck_fabric: registers did not start unknown");
      failures++;
    end

    // Cycle c is seen at the falling edge in its middle, where the inputs that
    // the edge at its end samples are driven. The reset passes the two
    // synchronizer flops and one more register before the top's logic and the
    // tiles sample it, so cycle RESET_ACTS is the first in which it has acted.
    queue_session();
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= RESET_ACTS) begin
        check_cycle(cycle);
      end
      if (cycle % 50 == 0) begin
        $display("xcheck_fabric: cycle %0d, %0d beats in, %0d rows and %0d acknowledges out, %0d unknown values so far",
                 cycle, beats_in, rows_out, acks_out, failures);
      end

      // Reset at the start and in mid-traffic, then start a new stream
      if (cycle < RESET_CYCLES || (cycle >= SECOND_RESET && cycle < SECOND_RESET + RESET_CYCLES)) begin
        rst_n = 1'b0;
        drive_stream(1'b1, cycle < RESET_ACTS);
      end else begin
        if (cycle == SECOND_RESET + RESET_CYCLES) begin
          stream.delete();
          offer_held = 1'b0;
          queue_session();
        end
        rst_n = 1'b1;
        drive_stream(1'b0, cycle < RESET_ACTS);
      end
      if (cycle == SECOND_RESET) begin
        $display("xcheck_fabric: reset in mid-traffic at cycle %0d", SECOND_RESET);
      end
    end

    $display("xcheck_fabric: checked %0d cycles from cycle %0d: s_axis_tready, m_axis_tvalid, m_axis_tlast and m_axis_tuser[0] with m_axis_tvalid,",
             checked_cycles, RESET_ACTS);
    $display("xcheck_fabric: and at every tile rst_n, ctl_enable, ctl_context, w_valid, w_cfg_valid, e_valid, e_cfg_valid and the valid words' target, slot and element,");
    $display("xcheck_fabric: and the enables of the six memories with their addresses while enabled");
    $display("xcheck_fabric: %0d beats in, %0d rows and %0d acknowledges out, stripe 0 enabled in %0d cycles",
             beats_in, rows_out, acks_out, enabled_cycles);
    if (failures == 0 && rows_out > 0 && acks_out > 0 && enabled_cycles > 0) begin
      $display("XCHECK PASS spf_fabric");
    end else begin
      $error("XCHECK FAIL spf_fabric: %0d unknown values", failures);
    end
    $finish;
  end

  initial begin
    #(CLOCK_PERIOD * (CYCLES + 20));
    $error("XCHECK FAIL spf_fabric: time-out");
    $finish;
  end

endmodule
