// Stripe tile four-state reset check

module spf_stripe_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import spf_pkg::*;

  localparam real CLOCK_PERIOD = 0.904;
  localparam int RESET_CYCLES = 2;
  localparam int CYCLES = 240;
  localparam int SECOND_RESET = 150;
  localparam int SHOWN = 10;
  localparam int SEED = 7;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic ctl_enable;
  logic [CTX_BITS-1:0] ctl_context;
  logic w_valid;
  logic w_last;
  logic [ROW_BITS-1:0] w_data;
  logic [LANES-1:0] w_cond;
  logic w_cfg_valid;
  logic [CFG_TARGET_BITS-1:0] w_cfg_target;
  logic [CFG_SLOT_BITS-1:0] w_cfg_slot;
  logic [CFG_PE_BITS-1:0] w_cfg_pe;
  logic [CFG_BITS-1:0] w_cfg_data;
  logic [LANES-1:0] scan_in;
  logic e_valid;
  logic e_last;
  logic [ROW_BITS-1:0] e_data;
  logic [LANES-1:0] e_cond;
  logic e_cfg_valid;
  logic [CFG_TARGET_BITS-1:0] e_cfg_target;
  logic [CFG_SLOT_BITS-1:0] e_cfg_slot;
  logic [CFG_PE_BITS-1:0] e_cfg_pe;
  logic [CFG_BITS-1:0] e_cfg_data;
  logic [LANES-1:0] scan_out;

  int failures = 0;
  int checked_cycles = 0;
  int rows_out = 0;
  int words_out = 0;

  spf_stripe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ctl_enable   (ctl_enable),
    .ctl_context  (ctl_context),
    .w_valid      (w_valid),
    .w_last       (w_last),
    .w_data       (w_data),
    .w_cond       (w_cond),
    .w_cfg_valid  (w_cfg_valid),
    .w_cfg_target (w_cfg_target),
    .w_cfg_slot   (w_cfg_slot),
    .w_cfg_pe     (w_cfg_pe),
    .w_cfg_data   (w_cfg_data),
    .scan_in      (scan_in),
    .e_valid      (e_valid),
    .e_last       (e_last),
    .e_data       (e_data),
    .e_cond       (e_cond),
    .e_cfg_valid  (e_cfg_valid),
    .e_cfg_target (e_cfg_target),
    .e_cfg_slot   (e_cfg_slot),
    .e_cfg_pe     (e_cfg_pe),
    .e_cfg_data   (e_cfg_data),
    .scan_out     (scan_out)
  );

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  // Report one unknown control signal
  task automatic flag(int cycle, string name, logic [63:0] value);
    if (failures < SHOWN) begin
      $display("xcheck_stripe: cycle %0d: %s is %b", cycle, name, value);
    end
    failures++;
  endtask

  // Drive every west and north input unknown, as before the top leaves reset
  task automatic drive_unknown();
    ctl_enable = 1'bx;
    ctl_context = 'x;
    w_valid = 1'bx;
    w_last = 1'bx;
    w_data = 'x;
    w_cond = 'x;
    w_cfg_valid = 1'bx;
    w_cfg_target = 'x;
    w_cfg_slot = 'x;
    w_cfg_pe = 'x;
    w_cfg_data = 'x;
  endtask

  // Drive random traffic, with the data unknown wherever its valid bit is 0
  task automatic drive_traffic();
    ctl_enable = 1'($urandom_range(3) != 0);
    ctl_context = CTX_BITS'($urandom);
    w_valid = 1'($urandom);
    w_last = w_valid ? 1'($urandom) : 1'bx;
    w_data = w_valid ? {4{$urandom, $urandom, $urandom, $urandom}} : 'x;
    w_cond = w_valid ? LANES'($urandom) : 'x;
    w_cfg_valid = 1'($urandom);
    w_cfg_target = w_cfg_valid ? CFG_TARGET_BITS'($urandom) : 'x;
    w_cfg_slot = w_cfg_valid ? CFG_SLOT_BITS'($urandom) : 'x;
    w_cfg_pe = w_cfg_valid ? CFG_PE_BITS'($urandom) : 'x;
    w_cfg_data = w_cfg_valid ? {$urandom, $urandom} : 'x;
  endtask

  // Check the control outputs and the clock-gate enables of one cycle
  // The valid flags and the gate enables count as control, because an unknown
  // one spoils whatever follows it. Last and the word's target, slot and
  // element only steer something while their valid flag is set, so they are
  // checked then. Data, condition bits and the unstitched scan outputs are not
  // checked.
  task automatic check_cycle(int cycle);
    if ($isunknown(e_valid)) flag(cycle, "e_valid", 64'(e_valid));
    if ($isunknown(e_cfg_valid)) flag(cycle, "e_cfg_valid", 64'(e_cfg_valid));
    if (e_valid === 1'b1 && $isunknown(e_last)) flag(cycle, "e_last with e_valid", 64'(e_last));
    if (e_cfg_valid === 1'b1) begin
      if ($isunknown(e_cfg_target)) flag(cycle, "e_cfg_target with e_cfg_valid", 64'(e_cfg_target));
      if ($isunknown(e_cfg_slot)) flag(cycle, "e_cfg_slot with e_cfg_valid", 64'(e_cfg_slot));
      if ($isunknown(e_cfg_pe)) flag(cycle, "e_cfg_pe with e_cfg_valid", 64'(e_cfg_pe));
    end
    if ($isunknown(dut.u_cg_r1.enable)) flag(cycle, "u_cg_r1.enable", 64'(dut.u_cg_r1.enable));
    if ($isunknown(dut.u_cg_r2.enable)) flag(cycle, "u_cg_r2.enable", 64'(dut.u_cg_r2.enable));
    if ($isunknown(dut.u_cg_r3.enable)) flag(cycle, "u_cg_r3.enable", 64'(dut.u_cg_r3.enable));
    if ($isunknown(dut.u_cg_r4.enable)) flag(cycle, "u_cg_r4.enable", 64'(dut.u_cg_r4.enable));
    if ($isunknown(dut.write_slot)) flag(cycle, "slot write enables", 64'(dut.write_slot));
    rows_out += int'(e_valid === 1'b1);
    words_out += int'(e_cfg_valid === 1'b1);
    checked_cycles++;
  endtask

  initial begin
    void'($urandom(SEED));
    scan_en = 1'b0;
    scan_in = 'x;
    rst_n = 1'b0;
    drive_unknown();
    $display("xcheck_stripe: every register starts unknown, rst_n low for %0d cycles", RESET_CYCLES);

    // Confirm the unknown start before the first edge, or the check would prove nothing
    #(CLOCK_PERIOD / 4);
    $display("xcheck_stripe: cycle 0, before the first edge: e_valid %b, e_cfg_valid %b", e_valid, e_cfg_valid);
    if (!$isunknown(e_valid) || !$isunknown(e_cfg_valid)) begin
      $display("xcheck_stripe: registers did not start unknown");
      failures++;
    end

    // Cycle c is seen at the falling edge in its middle, where the inputs that
    // the edge at its end samples are driven. Reset is sampled at the end of
    // cycle 0, so every cycle from 1 on is checked.
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      check_cycle(cycle);
      if (cycle % 50 == 0) begin
        $display("xcheck_stripe: cycle %0d, %0d unknown values so far", cycle, failures);
      end

      // Reset at the start and once in mid-traffic, inputs unknown meanwhile
      if (cycle < RESET_CYCLES || cycle == SECOND_RESET) begin
        rst_n = 1'b0;
        drive_unknown();
      end else begin
        rst_n = 1'b1;
        drive_traffic();
      end
      if (cycle == SECOND_RESET) begin
        $display("xcheck_stripe: reset in mid-traffic at cycle %0d", SECOND_RESET);
      end
    end

    $display("xcheck_stripe: checked %0d cycles: e_valid, e_cfg_valid, e_last with e_valid, e_cfg_target, e_cfg_slot and e_cfg_pe with e_cfg_valid, 4 stage clock-gate enables, %0d slot write enables",
             checked_cycles, LANES * CONTEXTS);
    $display("xcheck_stripe: %0d rows and %0d configuration words left on the east pins", rows_out, words_out);
    if (failures == 0 && rows_out > 0 && words_out > 0) begin
      $display("XCHECK PASS spf_stripe");
    end else begin
      $error("XCHECK FAIL spf_stripe: %0d unknown values", failures);
    end
    $finish;
  end

  initial begin
    #(CLOCK_PERIOD * (CYCLES + 20));
    $error("XCHECK FAIL spf_stripe: time-out");
    $finish;
  end

endmodule
