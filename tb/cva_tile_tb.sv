// Self-checking testbench of the hardened tile, driven and checked at its ports
module cva_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COST_W = 264;
  localparam int TILE_COLS = 322;
  localparam int STRIP_COLS = 320;
  localparam int KERN_WORDS = 54;
  localparam int MAX_ROW_PASSES = 8;
  localparam int MAX_PASSES = 4;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic [COST_W-1:0] pix_data = '0;
  logic pix_ready;
  logic kern_valid = 1'b0;
  logic [5:0] kern_addr = '0;
  logic [63:0] kern_data = '0;
  logic ctl_start = 1'b0;
  logic [9:0] ctl_rows = '0;
  logic [4:0] ctl_shift = '0;
  logic ctl_busy;
  logic res_valid;
  logic [COST_W-1:0] res_data;
  logic res_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cva_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_ready  (pix_ready),
    .kern_valid (kern_valid),
    .kern_addr  (kern_addr),
    .kern_data  (kern_data),
    .ctl_start  (ctl_start),
    .ctl_rows   (ctl_rows),
    .ctl_shift  (ctl_shift),
    .ctl_busy   (ctl_busy),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 0.68966;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint unsigned cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $finish;

    // $finish ends the run at the end of this time step, so the caller stops here
    forever
      @(posedge clk);
  endtask

  int unsigned rng = 32'h2545F491;

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // Case data
  logic [31:0] case_config [0:7];
  logic [63:0] kernel_words [0:MAX_PASSES-1][0:KERN_WORDS-1];
  logic [63:0] kernel_file [0:KERN_WORDS-1];
  logic [COST_W-1:0] in_words [0:MAX_ROW_PASSES*TILE_COLS-1];
  logic [COST_W-1:0] out_words [0:MAX_ROW_PASSES*STRIP_COLS-1];
  string case_name = "";
  int case_rows = 0;
  int case_passes = 0;
  int case_strip = 0;

  localparam logic [COST_W-1:0] FILL = {COST_W{1'b1}};

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("missing vector file %s", path));
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    require_file({dir, "config.hex"});
    $readmemh({dir, "config.hex"}, case_config);
    case_rows = int'(case_config[0]);
    case_passes = int'(case_config[1]);
    case_strip = int'(case_config[2]);
    if (case_rows < 1 || case_passes < 1 || case_passes > MAX_PASSES || case_rows * case_passes > MAX_ROW_PASSES)
      fail($sformatf("%s: config.hex gives H=%0d P=%0d, which this bench can't hold", name, case_rows, case_passes));

    for (int i = 0; i < MAX_ROW_PASSES * TILE_COLS; i++)
      in_words[i] = FILL;
    for (int i = 0; i < MAX_ROW_PASSES * STRIP_COLS; i++)
      out_words[i] = FILL;
    for (int p = 0; p < case_passes; p++) begin
      require_file($sformatf("%skernel_pass%0d.hex", dir, p));
      require_file($sformatf("%sin_pass%0d.hex", dir, p));
      require_file($sformatf("%sout_pass%0d.hex", dir, p));
      $readmemh($sformatf("%skernel_pass%0d.hex", dir, p), kernel_file);
      for (int w = 0; w < KERN_WORDS; w++)
        kernel_words[p][w] = kernel_file[w];
      $readmemh($sformatf("%sin_pass%0d.hex", dir, p), in_words, p * case_rows * TILE_COLS);
      $readmemh($sformatf("%sout_pass%0d.hex", dir, p), out_words, p * case_rows * STRIP_COLS);
    end
    for (int p = 0; p < case_passes; p++)
      if (in_words[(p + 1) * case_rows * TILE_COLS - 1] === FILL ||
          out_words[(p + 1) * case_rows * STRIP_COLS - 1] === FILL)
        fail($sformatf("%s: pass %0d vectors are short", name, p));
    if (case_rows * case_passes < MAX_ROW_PASSES)
      if (in_words[case_passes * case_rows * TILE_COLS] !== FILL ||
          out_words[case_passes * case_rows * STRIP_COLS] !== FILL)
        fail($sformatf("%s: vectors are longer than H x 322 and H x 320 words", name));
    $display("[%0t] case %s: strip %0d, H=%0d P=%0d", $realtime, name, case_strip, case_rows, case_passes);
  endtask

  // ---------------------------------------------------------------------------
  // Streams, driven on the falling edge of clk

  bit stream_on = 1'b0;
  bit accept_allowed = 1'b0;
  bit results_expected = 1'b0;
  bit reset_seen = 1'b0;
  int pass = 0;
  int feed_index = 0;
  int check_index = 0;
  int pass_pixels = 0;
  int pass_results = 0;
  int gap_percent = 0;
  int stall_percent = 0;
  bit pass_done = 1'b0;
  bit pix_taken = 1'b0;
  bit res_was_waiting = 1'b0;
  logic [COST_W-1:0] res_was_data = '0;
  int reset_age = 0;
  int start_age = 1000;
  int done_age = 1000;

  always @(posedge clk) begin
    reset_age <= rst_n ? 0 : reset_age + 1;
    if (!rst_n)
      start_age <= 1000;
    else if (ctl_start)
      start_age <= 0;
    else if (start_age < 1000)
      start_age <= start_age + 1;
  end

  function automatic logic [COST_W-1:0] next_pixel();
    return feed_index < pass_pixels ? in_words[pass * case_rows * TILE_COLS + feed_index] : ~in_words[0];
  endfunction

  always @(negedge clk) begin : streams
    bit take_res;

    if (reset_age == 3) begin
      accept_allowed = 1'b0;
      results_expected = 1'b0;
      reset_seen = 1'b1;
    end
    if (reset_seen && $isunknown({pix_ready, res_valid, ctl_busy}))
      fail($sformatf("pix_ready=%b res_valid=%b ctl_busy=%b", pix_ready, res_valid, ctl_busy));
    if (reset_age >= 3 && (pix_ready !== 1'b0 || res_valid !== 1'b0 || ctl_busy !== 1'b0))
      fail($sformatf("pix_ready=%b res_valid=%b ctl_busy=%b in reset", pix_ready, res_valid, ctl_busy));

    // ctl_busy: high from two cycles after ctl_start until the pass's last result is taken
    if (reset_age == 0 && start_age >= 2 && start_age < 1000 && !pass_done && ctl_busy !== 1'b1)
      fail($sformatf("ctl_busy low %0d cycles after ctl_start with %0d of %0d results taken", start_age,
                     check_index, pass_results));
    if (pass_done)
      done_age++;
    if (pass_done && done_age > 8 && ctl_busy !== 1'b0)
      fail("ctl_busy still high 8 cycles after the pass's last result");

    // Results
    if (reset_age == 0 && res_was_waiting && (res_valid !== 1'b1 || res_data !== res_was_data))
      fail($sformatf("res_valid or res_data changed before the result was taken (result %0d)", check_index));
    res_ready = random_below(100) >= stall_percent;
    if (reset_seen && res_valid === 1'b1 && (!results_expected || check_index >= pass_results))
      fail($sformatf("res_valid high with no result expected (%0d of %0d taken)", check_index, pass_results));
    take_res = res_valid === 1'b1 && res_ready && results_expected;
    if (take_res) begin
      if (res_data !== out_words[pass * case_rows * STRIP_COLS + check_index])
        fail($sformatf("%s: result mismatch at pass %0d result %0d (row %0d, column %0d)\n  expected %h\n  actual   %h",
                       case_name, pass, check_index, check_index / STRIP_COLS,
                       case_strip * STRIP_COLS + check_index % STRIP_COLS,
                       out_words[pass * case_rows * STRIP_COLS + check_index], res_data));
      check_index++;
      if (check_index == pass_results) begin
        pass_done = 1'b1;
        done_age = 0;
      end
    end
    res_was_waiting = reset_age == 0 && res_valid === 1'b1 && !res_ready;
    res_was_data = res_data;

    // Pixels: a pixel once offered stays until taken. Past the pass's last one a stray pixel stays offered.
    if (!stream_on) begin
      pix_valid = 1'b0;
    end else if (pix_taken) begin
      feed_index++;
      pix_valid = feed_index >= pass_pixels || random_below(100) >= gap_percent;
      pix_data = next_pixel();
    end else if (!pix_valid) begin
      pix_valid = feed_index >= pass_pixels || random_below(100) >= gap_percent;
      pix_data = next_pixel();
    end
    pix_taken = pix_valid && pix_ready === 1'b1 && reset_age < 3;
    if (pix_taken) begin
      if (!accept_allowed)
        fail($sformatf("pixel %0d was taken outside a pass", feed_index));
      if (feed_index >= pass_pixels)
        fail($sformatf("a pixel was taken beyond the pass's %0d", pass_pixels));
    end
  end

  // ---------------------------------------------------------------------------
  // Control and kernels

  // One layer into the next-layer SRAM, a word a cycle or with random gaps
  task automatic write_layer(input int layer, input int gap);
    @(negedge clk);
    for (int w = 0; w < KERN_WORDS; w++) begin
      while (gap > 0 && random_below(100) < gap) begin
        kern_valid = 1'b0;
        kern_addr = 6'(random32());
        kern_data = {random32(), random32()};
        @(negedge clk);
      end
      kern_valid = 1'b1;
      kern_addr = 6'(w);
      kern_data = kernel_words[layer][w];
      @(negedge clk);
    end
    kern_valid = 1'b0;
    kern_addr = 6'(random32());
    kern_data = {random32(), random32()};
  endtask

  task automatic start_pass(input int p);
    wait (ctl_busy === 1'b0);
    @(negedge clk);
    stream_on = 1'b0;
    @(negedge clk);
    pass = p;
    feed_index = 0;
    check_index = 0;
    pass_pixels = case_rows * TILE_COLS;
    pass_results = case_rows * STRIP_COLS;
    pass_done = 1'b0;
    accept_allowed = 1'b1;
    results_expected = 1'b1;
    stream_on = 1'b1;
    ctl_start = 1'b1;
    ctl_rows = 10'(case_rows);
    ctl_shift = case_config[3 + p][4:0];
    @(negedge clk);
    ctl_start = 1'b0;

    // The tile captured them at ctl_start
    ctl_rows = ~10'(case_rows);
    ctl_shift = ~case_config[3 + p][4:0];
  endtask

  // Writes the next pass's layer somewhere in the middle of this one
  task automatic run_pass(input int p, input int kernel_gap);
    int target;
    start_pass(p);
    if (p + 1 < case_passes) begin
      target = pass_results / 3 + random_below(pass_results / 3);
      wait (check_index >= target);
      write_layer(p + 1, kernel_gap);
    end
    wait (pass_done);
    wait (ctl_busy === 1'b0);
    accept_allowed = 1'b0;
    $display("[%0t] %s pass %0d done at cycle %0d, %0d results checked", $realtime, case_name, p, cycle,
             check_index);
  endtask

  // Two control mutants at the row change survive, because the logic they
  // touch is redundant. The last base word of a row arrives some hundred cycles
  // before its last pixel, so the idle check before the next row never meets a
  // fetch in flight, and last_pixel is already clear while a row is awaited.
  task automatic run_case(input string name, input int kernel_gap);
    load_case(name);
    write_layer(0, kernel_gap);
    for (int p = 0; p < case_passes; p++)
      run_pass(p, kernel_gap);

    // Outside a pass nothing is taken, with a pixel still offered
    repeat (50) @(negedge clk);
  endtask

  // Reset in mid-pass, then the whole pass again. A mutant that drops the reset
  // of the base window's column counter survives: each row clears the counter
  // when it is prepared, and nothing reads it before.
  task automatic test_reset();
    load_case("tile_strip3");
    write_layer(0, 0);
    start_pass(0);
    wait (check_index >= 120);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    $display("[%0t] rst_n low at pixel %0d, result %0d", $realtime, feed_index, check_index);
    repeat (12) @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    repeat (400) @(negedge clk);
    write_layer(0, 10);
    run_pass(0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Run control

  longint unsigned watchdog_cycles = 200000;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (rng == 0)
      rng = 1;
  end

  initial begin
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: no end after %0d cycles (pass %0d, %0d of %0d pixels taken, %0d of %0d results)",
                   watchdog_cycles, pass, feed_index, pass_pixels, check_index, pass_results));
  end

  initial begin
    repeat (6) @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    case (test_name)
      "strip0": run_case("tile_strip0", 0);
      "strip3": run_case("tile_strip3", 0);
      "rows2": begin
        gap_percent = 30;
        stall_percent = 40;
        run_case("tile_rows2", 30);
      end
      "ring": begin
        gap_percent = 15;
        stall_percent = 15;
        run_case("tile_ring", 10);
      end
      "reset": test_reset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("[%0t] %s: %0d cycles", $realtime, test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
