// Tile testbench for the row changes at which the kernel read follows a zero descriptor
module cva_tile_guard_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COST_W = 264;
  localparam int TILE_COLS = 322;
  localparam int STRIP_COLS = 320;
  localparam int KERN_WORDS = 54;
  localparam int MAX_ROWS = 4;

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
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 0.68966;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $finish;
    forever
      @(posedge clk);
  endtask

  int unsigned rng = 1;

  function automatic int random_below(input int limit);
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return int'(rng % limit);
  endfunction

  // Case data, in the tile case format of tests/cases
  logic [31:0] case_config [0:3];
  logic [63:0] kernel_words [0:KERN_WORDS-1];
  logic [COST_W-1:0] in_words [0:MAX_ROWS*TILE_COLS-1];
  logic [COST_W-1:0] out_words [0:MAX_ROWS*STRIP_COLS-1];
  int rows = 0;

  task automatic load_case(input string name);
    string dir;
    int fd;
    dir = {"tests/bench/cases/", name, "/"};
    foreach (case_config[i])
      case_config[i] = 'x;
    foreach (out_words[i])
      out_words[i] = 'x;
    fd = $fopen({dir, "config.hex"}, "r");
    if (fd == 0)
      fail({"missing case ", dir});
    $fclose(fd);
    $readmemh({dir, "config.hex"}, case_config);
    $readmemh({dir, "kernel_pass0.hex"}, kernel_words);
    $readmemh({dir, "in_pass0.hex"}, in_words);
    $readmemh({dir, "out_pass0.hex"}, out_words);
    rows = int'(case_config[0]);
    if (rows < 1 || rows > MAX_ROWS || $isunknown(out_words[rows * STRIP_COLS - 1]))
      fail($sformatf("case %s is not %0d full rows", name, rows));
    $display("[%0t] case %s: strip %0d, H=%0d, shift %0d", $realtime, name, case_config[2], rows,
             case_config[3]);
  endtask

  // Streams on the falling edge, with random gaps and stalls. What is seen
  // here is what the next rising edge samples.
  int gap_percent = 0;
  int stall_percent = 0;
  bit streaming = 1'b0;
  bit pix_taken = 1'b0;
  int fed = 0;
  int taken = 0;

  always @(negedge clk) begin
    if (streaming) begin
      if (pix_taken)
        fed++;
      if (fed >= rows * TILE_COLS) begin
        pix_valid = 1'b0;
      end else if (!pix_valid || pix_taken) begin
        pix_valid = random_below(100) >= gap_percent;
        pix_data = in_words[fed];
      end
      pix_taken = pix_valid && pix_ready === 1'b1;

      res_ready = random_below(100) >= stall_percent;
      if (res_valid === 1'b1 && res_ready) begin
        if (taken >= rows * STRIP_COLS)
          fail("result beyond the pass");
        if (res_data !== out_words[taken])
          fail($sformatf("result %0d (row %0d, column %0d)\n  expected %h\n  actual   %h", taken,
                         taken / STRIP_COLS, 320 * int'(case_config[2]) + taken % STRIP_COLS,
                         out_words[taken], res_data));
        taken++;
      end
    end
  end

  task automatic run_case(input string name);
    load_case(name);

    // Layer into the next-layer SRAM, then the pass
    @(negedge clk);
    for (int w = 0; w < KERN_WORDS; w++) begin
      kern_valid = 1'b1;
      kern_addr = 6'(w);
      kern_data = kernel_words[w];
      @(negedge clk);
    end
    kern_valid = 1'b0;
    wait (ctl_busy === 1'b0);
    @(negedge clk);
    ctl_start = 1'b1;
    ctl_rows = 10'(rows);
    ctl_shift = case_config[3][4:0];
    streaming = 1'b1;
    @(negedge clk);
    ctl_start = 1'b0;
    ctl_rows = '1;
    ctl_shift = '1;

    wait (taken == rows * STRIP_COLS);
    repeat (8) @(negedge clk);
    if (ctl_busy !== 1'b0 || res_valid !== 1'b0)
      fail("the tile is still busy after its last result");
    $display("[%0t] %0d results match, %0d cycles", $realtime, taken, cycle);
  endtask

  initial begin
    wait (cycle >= 150000);
    fail($sformatf("watchdog: %0d of %0d pixels, %0d of %0d results", fed, rows * TILE_COLS, taken,
                   rows * STRIP_COLS));
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h6A09E667 ^ (seed * 32'h9E3779B9);
    if (rng == 0)
      rng = 1;

    repeat (4) @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    case (test_name)
      "guard_top": run_case("guard_top");
      "guard_far": begin
        gap_percent = 20;
        stall_percent = 20;
        run_case("guard_far");
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
