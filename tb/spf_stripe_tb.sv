// Stripe tile testbench

module spf_stripe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import spf_pkg::*;

  localparam int MAX_CYCLES = 8192;
  localparam int RECORD = 3;
  localparam logic [31:0] MAGIC = 32'h53504653;
  localparam int SHOWN = 8;
  localparam int PENDING = 64;

  // Vector record: west pins, expected east pins, known mask
  logic [255:0] vectors [0:RECORD*(MAX_CYCLES+1)-1];

  logic clk;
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

  string test_name;
  string file_name;
  int seed;
  real period_ns = 0.904;
  logic started = 1'b0;
  int cycles;
  int mismatches;
  int vector_errors;
  int checks;
  int rows_out;
  int latency_errors;
  int latency_min;
  int latency_max;
  int latency_rows;
  int pending_cycle [0:PENDING-1];
  int pending_head;
  int pending_count;

  // Clock
  initial begin
    clk = 1'b0;
    wait (started === 1'b1);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    wait (started === 1'b1);
    #(period_ns * (MAX_CYCLES + 100));
    $display("watchdog: run %s did not end after %0d cycles", test_name, MAX_CYCLES + 100);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic logic [239:0] observed();
    logic [239:0] word;
    word = '0;
    word[127:0] = e_data;
    word[191:128] = e_cfg_data;
    word[199:192] = e_cond;
    word[207:200] = e_cfg_target;
    word[210:208] = e_cfg_slot;
    word[214:212] = e_cfg_pe;
    word[216] = e_cfg_valid;
    word[220] = e_valid;
    word[224] = e_last;
    return word;
  endfunction

  function automatic logic [239:0] expand(input logic [31:0] known);
    logic [239:0] mask;
    mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (known[lane]) mask[16*lane +: 16] = '1;
      if (known[8+lane]) mask[192+lane] = 1'b1;
    end
    if (known[16]) mask[220] = 1'b1;
    if (known[17]) mask[224] = 1'b1;
    if (known[18]) mask[216] = 1'b1;
    if (known[19]) mask[207:200] = '1;
    if (known[20]) mask[210:208] = '1;
    if (known[21]) mask[214:212] = '1;
    if (known[22]) mask[191:128] = '1;
    return mask;
  endfunction

  task automatic apply(input logic [255:0] pins);
    rst_n = pins[228];
    ctl_enable = pins[232];
    ctl_context = pins[236 +: CTX_BITS];
    w_valid = pins[220];
    w_last = pins[224];
    w_data = pins[127:0];
    w_cond = pins[199:192];
    w_cfg_valid = pins[216];
    w_cfg_target = pins[207:200];
    w_cfg_slot = pins[210:208];
    w_cfg_pe = pins[214:212];
    w_cfg_data = pins[191:128];
    if ((pins[239:236] >> CTX_BITS) != 0) begin
      vector_errors++;
      $display("vector error: context %0d does not fit ctl_context", pins[239:236]);
    end

    // Track rows for the latency figure
    if (pins[228] == 1'b0) begin
      pending_count = 0;
    end else if (pins[220]) begin
      if (pending_count == PENDING) begin
        latency_errors++;
      end else begin
        pending_cycle[(pending_head + pending_count) % PENDING] = cycles;
        pending_count++;
      end
    end
  endtask

  task automatic show(input int cycle, input logic [239:0] got, input logic [239:0] want,
                      input logic [239:0] mask);
    $display("mismatch in cycle %0d:", cycle);
    if (((got[127:0] ^ want[127:0]) & mask[127:0]) !== '0)
      $display("  e_data       got %h want %h", got[127:0], want[127:0] & mask[127:0]);
    if (((got[199:192] ^ want[199:192]) & mask[199:192]) !== '0)
      $display("  e_cond       got %b want %b", got[199:192], want[199:192]);
    if (((got[220] ^ want[220]) & mask[220]) !== 1'b0)
      $display("  e_valid      got %b want %b", got[220], want[220]);
    if (((got[224] ^ want[224]) & mask[224]) !== 1'b0)
      $display("  e_last       got %b want %b", got[224], want[224]);
    if (((got[216] ^ want[216]) & mask[216]) !== 1'b0)
      $display("  e_cfg_valid  got %b want %b", got[216], want[216]);
    if (((got[207:200] ^ want[207:200]) & mask[207:200]) !== '0)
      $display("  e_cfg_target got %h want %h", got[207:200], want[207:200]);
    if (((got[210:208] ^ want[210:208]) & mask[210:208]) !== '0)
      $display("  e_cfg_slot   got %0d want %0d", got[210:208], want[210:208]);
    if (((got[214:212] ^ want[214:212]) & mask[214:212]) !== '0)
      $display("  e_cfg_pe     got %0d want %0d", got[214:212], want[214:212]);
    if (((got[191:128] ^ want[191:128]) & mask[191:128]) !== '0)
      $display("  e_cfg_data   got %h want %h", got[191:128], want[191:128]);
  endtask

  task automatic check(input int cycle, input logic [239:0] want, input logic [31:0] known);
    logic [239:0] got;
    logic [239:0] mask;
    got = observed();
    mask = expand(known);
    if (mask != '0) checks++;
    if (((got ^ want) & mask) !== '0) begin
      mismatches++;
      if (mismatches <= SHOWN) show(cycle, got, want, mask);
    end

    // Measure rows that leave on the east pins
    if (known[16] && e_valid === 1'b1) begin
      rows_out++;
      if (pending_count == 0) begin
        latency_errors++;
      end else begin
        int latency;
        latency = cycle - pending_cycle[pending_head];
        pending_head = (pending_head + 1) % PENDING;
        pending_count--;
        if (latency_rows == 0 || latency < latency_min) latency_min = latency;
        if (latency_rows == 0 || latency > latency_max) latency_max = latency;
        latency_rows++;
      end
    end
  endtask

  initial begin
    int file;
    logic [255:0] header [0:RECORD-1];
    logic ready;
    started = 1'b0;
    ready = 1'b1;
    cycles = 0;
    mismatches = 0;
    vector_errors = 0;
    checks = 0;
    rows_out = 0;
    latency_errors = 0;
    latency_min = 0;
    latency_max = 0;
    latency_rows = 0;
    pending_head = 0;
    pending_count = 0;
    seed = 1;
    period_ns = 0.904;
    scan_en = 1'b0;
    scan_in = '0;
    apply({16'h0000, 240'h0});
    for (int word = 0; word < RECORD; word++) header[word] = '0;

    // Select the run
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      ready = 1'b0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_name == "random") file_name = $sformatf("tests/cases/stripe/random_seed%0d.hex", seed);
    else file_name = $sformatf("tests/cases/stripe/%s.hex", test_name);

    // Load and check the vectors
    if (ready) begin
      $display("run %s: vectors %s, clock period %0.3f ns, CONTEXTS %0d", test_name, file_name,
               period_ns, CONTEXTS);
      file = $fopen(file_name, "r");
      if (file == 0) begin
        $display("cannot open %s", file_name);
        ready = 1'b0;
      end else begin
        $fclose(file);
        $readmemh(file_name, vectors);
        for (int word = 0; word < RECORD; word++) header[word] = vectors[word];
      end
    end
    if (ready && header[0] != 256'(MAGIC)) begin
      $display("%s is not a stripe vector file", file_name);
      ready = 1'b0;
    end
    if (ready && header[1] != 256'(CONTEXTS)) begin
      $display("%s was made for CONTEXTS %0d, the package has %0d", file_name, header[1][7:0],
               CONTEXTS);
      ready = 1'b0;
    end
    if (ready && (header[2] == 0 || header[2] > MAX_CYCLES)) begin
      $display("%s holds %0d cycles, the bench takes 1 to %0d", file_name, header[2][31:0],
               MAX_CYCLES);
      ready = 1'b0;
    end

    // Drive and check every cycle
    if (ready) begin
      apply(vectors[RECORD]);
      started = 1'b1;
      for (cycles = 1; cycles < int'(header[2]); cycles++) begin
        @(negedge clk);
        check(cycles, vectors[RECORD*(cycles+1)+1][239:0], vectors[RECORD*(cycles+1)+2][31:0]);
        apply(vectors[RECORD*(cycles+1)]);
        if (cycles % 250 == 0)
          $display("cycle %0d of %0d, %0d mismatches", cycles, header[2][31:0], mismatches);
      end

      // Results
      $display("run %s: %0d cycles, %0d checked, %0d rows out, %0d mismatches", test_name,
               header[2][31:0], checks, rows_out, mismatches);
      if (latency_rows > 0) begin
        $display("row latency %0d to %0d cycles over %0d rows", latency_min, latency_max,
                 latency_rows);
        $display("FIGURE stripe_latency_cycles %0d", latency_max);
      end else begin
        $display("no row reached the east pins");
      end
      if (latency_errors != 0)
        $display("%0d rows left the east pins without entering", latency_errors);
      if (vector_errors != 0) $display("%0d vector errors", vector_errors);
    end
    if (ready && mismatches == 0 && vector_errors == 0 && latency_errors == 0 &&
        latency_rows > 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
