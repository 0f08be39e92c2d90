// Fabric top-level testbench

module spf_fabric_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import spf_pkg::*;

  // Vector files
  localparam int ENTRIES = 16384;
  localparam string CASE_DIR = "tests/cases/fabric/";

  // Stimulus entry kinds
  localparam logic [7:0] KIND_BEAT = 8'h00;
  localparam logic [7:0] KIND_HEADER = 8'h01;
  localparam logic [7:0] KIND_TREADY = 8'h02;
  localparam logic [7:0] KIND_IDLE = 8'h03;
  localparam logic [7:0] KIND_DRAIN = 8'h04;
  localparam logic [7:0] KIND_RESET = 8'h05;
  localparam logic [7:0] KIND_WINDOW = 8'h06;
  localparam logic [7:0] KIND_HOLD = 8'h07;
  localparam logic [7:0] KIND_END = 8'hFF;

  // Expected entry kinds
  localparam logic [7:0] KIND_SEGMENT = 8'h05;

  // m_axis_tready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_GAPS = 2;
  localparam int READY_STALLS = 3;

  // Limits
  localparam int INITIAL_RESET_CYCLES = 10;
  localparam int RESET_QUIET_CYCLES = 4;
  localparam int READY_EDGE = 7;
  localparam int STALL_LIMIT = 5000;
  localparam int TAIL_CYCLES = 200;
  localparam int ERROR_LIMIT = 20;
  localparam int PROGRESS_STEP = 500;

  logic clk;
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

  spf_fabric dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // Vector entries hold the kind in bits 159:152, an argument in 151:128 and data in 127:0. A stimulus
  // beat's argument carries the idle cycles before it in 23:8, tuser in 4 and tlast in 0. An expected
  // beat's argument carries tlast in 16 and tuser in 8:0.
  logic [159:0] stimulus [ENTRIES];
  logic [159:0] expected [ENTRIES];

  string test_name;
  real period_ns;
  longint cycle;
  longint cycle_budget;
  int errors;
  bit finished;

  // Stimulus state
  int stimulus_index;
  bit offer_valid;
  int gap_left;
  bit gap_loaded;
  int idle_left;
  int drain_target;
  bit input_done;

  // Reset state
  int reset_left;
  bit reset_phase;
  bit first_reset;
  bit segment_switched;
  int reset_age;
  bit released;
  longint release_cycle;
  int resets;
  bit first_output_due;

  // Output state
  int expected_index;
  int delivered;
  int segment_delivered;
  int rows_delivered;
  int acks_delivered;
  bit output_pending;
  logic [127:0] pending_tdata;
  logic [8:0] pending_tuser;
  logic pending_tlast;
  longint last_progress;

  // Ready pattern state
  logic [31:0] random_state;
  int ready_mode;
  logic [31:0] ready_parameter;
  int hold_left;
  int gap_phase;
  bit stall_level;
  int stall_left;

  // Throughput window
  int window_first;
  int window_last;
  longint window_start_cycle;
  longint window_end_cycle;

  function automatic logic [7:0] kind_of(logic [159:0] text);
    return text[159:152];
  endfunction

  function automatic logic [23:0] argument_of(logic [159:0] text);
    return text[151:128];
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic string describe(logic [8:0] tuser, logic tlast, logic [127:0] tdata);
    if (tuser[0] === 1'b1) begin
      return $sformatf("ack(command %0d status %0d program %0d slot %0d mask %02h tag %04h, tuser %03h last %b, data %032h)",
                       tdata[3:0], tdata[7:4], tdata[10:8], tdata[18:16], tdata[31:24], tdata[47:32],
                       tuser, tlast, tdata);
    end
    return $sformatf("row(cond %02h, tuser %03h last %b, data %032h)", tuser[8:1], tuser, tlast, tdata);
  endfunction

  task automatic fail_now(string message);
    $display("[%0d] ERROR %s", cycle, message);
    $display("BENCH FAIL (%s, %0d errors)", test_name, errors + 1);
    $finish;
  endtask

  task automatic report_error(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("[%0d] ERROR %s", cycle, message);
    end
    if (errors >= ERROR_LIMIT) begin
      $display("[%0d] stopping after %0d errors", cycle, errors);
      $display("BENCH FAIL (%s, %0d errors)", test_name, errors);
      $finish;
    end
  endtask

  function automatic int beats_missing();
    int count = 0;
    for (int index = expected_index; index < ENTRIES; index++) begin
      if (kind_of(expected[index]) != KIND_BEAT) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  // Skip the rest of the current segment's expected beats
  task automatic next_segment();
    while (kind_of(expected[expected_index]) != KIND_SEGMENT && kind_of(expected[expected_index]) != KIND_END) begin
      expected_index++;
    end
    if (kind_of(expected[expected_index]) == KIND_END) begin
      fail_now("reset in the stimulus has no segment in the expected beats");
    end
    expected_index++;
  endtask

  // Check one delivered m_axis beat against the next expected one
  task automatic check_output();
    logic [159:0] text;
    logic [8:0] want_tuser;
    logic want_tlast;
    logic [127:0] want_tdata;
    text = expected[expected_index];
    if (kind_of(text) != KIND_BEAT) begin
      report_error($sformatf("extra beat %0d of segment: %s", segment_delivered,
                             describe(m_axis_tuser, m_axis_tlast, m_axis_tdata)));
      return;
    end
    want_tuser = text[136:128];
    want_tlast = text[144];
    want_tdata = text[127:0];
    if (m_axis_tuser !== want_tuser || m_axis_tlast !== want_tlast || m_axis_tdata !== want_tdata) begin
      report_error($sformatf("beat %0d (expected entry %0d) mismatch\n    expected %s\n    received %s",
                             segment_delivered, expected_index, describe(want_tuser, want_tlast, want_tdata),
                             describe(m_axis_tuser, m_axis_tlast, m_axis_tdata)));
    end else if (first_output_due) begin
      $display("[%0d] first output after the reset matches the model: %s", cycle,
               describe(m_axis_tuser, m_axis_tlast, m_axis_tdata));
    end
    first_output_due = 1'b0;
    if (expected_index == window_first) begin
      window_start_cycle = cycle;
    end
    if (expected_index == window_last) begin
      window_end_cycle = cycle;
    end
    if (want_tuser[0]) begin
      acks_delivered++;
    end else begin
      rows_delivered++;
    end
    expected_index++;
    delivered++;
    segment_delivered++;
    if (delivered % PROGRESS_STEP == 0) begin
      $display("[%0d] %0d beats delivered (%0d rows, %0d acknowledges)", cycle, delivered, rows_delivered,
               acks_delivered);
    end
  endtask

  // Follow a reset from the fall of rst_n until s_axis_tready rises again
  task automatic watch_reset(output bit skip_edge);
    skip_edge = 1'b0;
    if (!reset_phase) begin
      return;
    end
    reset_age++;

    // Beats may still move until the synchronized reset reaches the ports
    if (reset_age <= RESET_QUIET_CYCLES) begin
      output_pending = 1'b0;
      skip_edge = first_reset;
      return;
    end

    // Later beats belong to the new stream
    if (!segment_switched) begin
      segment_switched = 1'b1;
      if (!first_reset) begin
        $display("[%0d] ports quiet, %0d beats of the old segment delivered", cycle, segment_delivered);
        next_segment();
        segment_delivered = 0;
      end
    end
    output_pending = 1'b0;

    // End the reset when s_axis_tready rises after the release, though never before it has been seen at 0.
    // The rise must fall on exactly the 7th rising edge of clk after rst_n rises, and the beat waiting on
    // the port must be taken in that cycle.
    if (released && s_axis_tready === 1'b1 && reset_age > RESET_QUIET_CYCLES + 1) begin
      reset_phase = 1'b0;
      if (s_axis_tvalid === 1'b1) begin
        $display("[%0d] s_axis_tready rises on rising edge %0d after rst_n rises, a beat is taken in that cycle", cycle,
                 cycle - 1 - release_cycle);
      end else begin
        $display("[%0d] s_axis_tready rises on rising edge %0d after rst_n rises, no beat offered", cycle,
                 cycle - 1 - release_cycle);
      end
      if (cycle - 1 - release_cycle != READY_EDGE) begin
        report_error($sformatf("s_axis_tready rises on rising edge %0d after rst_n rises, expected edge %0d",
                               cycle - 1 - release_cycle, READY_EDGE));
      end
      if (s_axis_tvalid !== 1'b1 && !input_done) begin
        report_error("no beat offered in the first cycle with s_axis_tready high");
      end
      first_output_due = 1'b1;
      return;
    end
    if (released && cycle - 1 - release_cycle >= READY_EDGE) begin
      report_error($sformatf("s_axis_tready still 0 after rising edge %0d after rst_n rises", READY_EDGE));
      reset_phase = 1'b0;
    end

    // Check that the ports are quiet
    if (s_axis_tready !== 1'b0) begin
      report_error($sformatf("s_axis_tready is %b %0d cycles after rst_n falls", s_axis_tready, reset_age - 1));
    end
    if (m_axis_tvalid !== 1'b0) begin
      report_error($sformatf("m_axis_tvalid is %b %0d cycles after rst_n falls, before s_axis_tready rises",
                             m_axis_tvalid, reset_age - 1));
    end
    skip_edge = 1'b1;
  endtask

  // Sample both streams at the rising edge
  task automatic monitor();
    bit skip_edge;
    watch_reset(skip_edge);
    if (skip_edge) begin
      return;
    end

    // Check for unknown handshakes
    if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
      report_error($sformatf("unknown handshake: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      return;
    end

    // Check that a stalled beat is held
    if (output_pending) begin
      if (m_axis_tvalid !== 1'b1) begin
        report_error("m_axis_tvalid fell before the beat was taken");
      end else if (m_axis_tdata !== pending_tdata || m_axis_tuser !== pending_tuser || m_axis_tlast !== pending_tlast) begin
        report_error($sformatf("m_axis beat changed while stalled: %s became %s",
                               describe(pending_tuser, pending_tlast, pending_tdata),
                               describe(m_axis_tuser, m_axis_tlast, m_axis_tdata)));
      end
    end
    output_pending = m_axis_tvalid && !m_axis_tready;
    pending_tdata = m_axis_tdata;
    pending_tuser = m_axis_tuser;
    pending_tlast = m_axis_tlast;

    // Take the output beat
    if (m_axis_tvalid && m_axis_tready) begin
      check_output();
      last_progress = cycle;
    end

    // Take the input beat
    if (s_axis_tvalid && s_axis_tready) begin
      offer_valid = 1'b0;
      last_progress = cycle;
    end
  endtask

  // Next value of m_axis_tready
  task automatic drive_ready();
    logic ready;
    random_state = next_random(random_state);
    case (ready_mode)
      READY_RANDOM: ready = (random_state % 100) < ready_parameter;
      READY_GAPS: begin
        gap_phase = (gap_phase + 1) % int'(ready_parameter);
        ready = (gap_phase != 0);
      end
      READY_STALLS: begin
        if (stall_left == 0) begin
          stall_level = !stall_level;
          stall_left = 1 + int'(random_state % (stall_level ? {16'd0, ready_parameter[15:0]} : {16'd0, ready_parameter[31:16]}));
        end
        stall_left--;
        ready = stall_level;
      end
      default: ready = 1'b1;
    endcase
    if (hold_left > 0) begin
      hold_left--;
      ready = 1'b0;
    end
    if (input_done && kind_of(expected[expected_index]) == KIND_END) begin
      ready = 1'b1;
    end
    m_axis_tready = ready;
  endtask

  // Walk the stimulus up to the next beat to offer
  task automatic drive_input(output bit reset_now);
    logic [159:0] text;
    logic [23:0] argument;
    reset_now = 1'b0;

    // Hold the old stream's last beat until the synchronized reset has reached the ports. The source of
    // s_axis is not reset, so the new stream's first beat then waits on the port through the reset.
    if (reset_phase && reset_age < RESET_QUIET_CYCLES) begin
      if (!offer_valid) begin
        s_axis_tvalid = 1'b0;
      end
      return;
    end
    if (reset_phase && !segment_switched) begin
      offer_valid = 1'b0;
    end
    if (offer_valid) begin
      return;
    end
    forever begin
      if (idle_left > 0) begin
        idle_left--;
        s_axis_tvalid = 1'b0;
        return;
      end
      if (drain_target > expected_index) begin
        s_axis_tvalid = 1'b0;
        return;
      end
      text = stimulus[stimulus_index];
      argument = argument_of(text);
      case (kind_of(text))
        KIND_BEAT: begin
          if (!gap_loaded) begin
            gap_left = int'(argument[23:8]);
            gap_loaded = 1'b1;
          end
          if (gap_left > 0) begin
            gap_left--;
            s_axis_tvalid = 1'b0;
            return;
          end
          gap_loaded = 1'b0;
          s_axis_tdata = text[127:0];
          s_axis_tuser = argument[4];
          s_axis_tlast = argument[0];
          s_axis_tvalid = 1'b1;
          offer_valid = 1'b1;
          stimulus_index++;
          return;
        end
        KIND_TREADY: begin
          ready_mode = int'(argument);
          ready_parameter = text[31:0];
          if (ready_mode == READY_GAPS && ready_parameter < 2) begin
            fail_now("gap period below 2");
          end
          if (ready_mode == READY_STALLS && (ready_parameter[15:0] == 0 || ready_parameter[31:16] == 0)) begin
            fail_now("stall length of 0");
          end
          stall_left = 0;
          stall_level = 1'b0;
          gap_phase = 0;
          stimulus_index++;
        end
        KIND_HOLD: begin
          hold_left = int'(argument);
          stimulus_index++;
        end
        KIND_IDLE: begin
          idle_left = int'(argument);
          stimulus_index++;
        end
        KIND_DRAIN: begin
          drain_target = int'(text[31:0]);
          stimulus_index++;
        end
        KIND_WINDOW: begin
          window_first = int'(text[31:0]);
          window_last = int'(text[63:32]);
          stimulus_index++;
        end
        KIND_RESET: begin
          // Assert rst_n alone: every other input keeps its value in this cycle
          reset_left = int'(argument);
          rst_n = 1'b0;
          resets++;
          $display("[%0d] rst_n asserted for %0d cycles after %0d beats of the segment", cycle, reset_left,
                   segment_delivered);
          reset_phase = 1'b1;
          first_reset = 1'b0;
          segment_switched = 1'b0;
          reset_age = 0;
          released = 1'b0;
          drain_target = 0;
          gap_loaded = 1'b0;
          stimulus_index++;
          reset_now = 1'b1;
          return;
        end
        KIND_END: begin
          if (!input_done) begin
            $display("[%0d] stimulus done after %0d entries", cycle, stimulus_index);
          end
          input_done = 1'b1;
          s_axis_tvalid = 1'b0;
          return;
        end
        default: fail_now($sformatf("stimulus entry %0d has unknown kind %02h", stimulus_index, kind_of(text)));
      endcase
    end
  endtask

  // Drive the inputs at the falling edge
  task automatic drive();
    bit reset_now;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        released = 1'b1;
        release_cycle = cycle;
      end
    end
    drive_input(reset_now);
    if (!reset_now) begin
      drive_ready();
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.904;
    end

    // Read the vectors
    $readmemh({CASE_DIR, test_name, ".in.hex"}, stimulus);
    $readmemh({CASE_DIR, test_name, ".out.hex"}, expected);
    if (kind_of(stimulus[0]) !== KIND_HEADER) begin
      fail_now($sformatf("%s%s.in.hex has no header entry", CASE_DIR, test_name));
    end
    if (int'(argument_of(stimulus[0])) != CONTEXTS) begin
      fail_now($sformatf("vectors were written for CONTEXTS = %0d, the package has %0d",
                         argument_of(stimulus[0]), CONTEXTS));
    end
    random_state = stimulus[0][31:0] | 32'h1;
    cycle_budget = longint'(stimulus[0][63:32]) + longint'(INITIAL_RESET_CYCLES + TAIL_CYCLES);
    stimulus_index = 1;
    $display("test %s: period %0.3f ns, CONTEXTS %0d, cycle budget %0d", test_name, period_ns, CONTEXTS,
             cycle_budget);

    // Start with every input quiet and reset asserted
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    window_first = -1;
    window_last = -1;
    window_start_cycle = -1;
    window_end_cycle = -1;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // Start in reset, released by the driver at a falling edge
    reset_left = INITIAL_RESET_CYCLES;
    reset_phase = 1'b1;
    first_reset = 1'b1;
    last_progress = 0;

    // Run the stimulus until every expected beat has arrived
    while (!finished) begin
      @(posedge clk);
      cycle++;
      monitor();
      if (input_done && kind_of(expected[expected_index]) == KIND_END) begin
        finished = 1'b1;
      end
      if (cycle > cycle_budget) begin
        fail_now($sformatf("watchdog: cycle budget %0d spent, %0d beats delivered, %0d of the segment missing",
                           cycle_budget, delivered, beats_missing()));
      end
      if (cycle - last_progress > longint'(STALL_LIMIT)) begin
        fail_now($sformatf("watchdog: no transfer for %0d cycles, %0d beats delivered, %0d of the segment missing, stimulus entry %0d",
                           STALL_LIMIT, delivered, beats_missing(), stimulus_index));
      end
      @(negedge clk);
      drive();
    end

    // Watch for extra beats
    $display("[%0d] all %0d expected beats delivered (%0d rows, %0d acknowledges, %0d resets)", cycle, delivered,
             rows_delivered, acks_delivered, resets);
    repeat (TAIL_CYCLES) begin
      @(posedge clk);
      cycle++;
      monitor();
      @(negedge clk);
      drive();
    end

    if (window_first >= 0) begin
      if (window_start_cycle < 0 || window_end_cycle < 0) begin
        report_error("throughput window not delivered");
      end else begin
        $display("throughput window: %0d rows in %0d cycles", window_last - window_first + 1,
                 window_end_cycle - window_start_cycle + 1);
        $display("FIGURE rows_per_kcycle %0d",
                 (1000 * (window_last - window_first + 1)) / (window_end_cycle - window_start_cycle + 1));
      end
    end
    if (errors == 0) begin
      $display("test %s: %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%s, %0d errors)", test_name, errors);
    end
    $finish;
  end

endmodule
