// Whole-frame testbench of cva_top: streams a frame of the reference model from files, checks every result word
module cva_top_long_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COST_W = 264;
  localparam int OUT_W = 280;
  localparam int COLS = 1280;

  localparam logic [12:0] REG_CONFIG = 13'h004;
  localparam logic [12:0] REG_SHIFT = 13'h008;
  localparam logic [12:0] REG_CTRL = 13'h00C;
  localparam logic [12:0] REG_STATUS = 13'h010;
  localparam logic [31:0] CONFIG_MASK = 32'h010703FF;
  localparam logic [31:0] SHIFT_MASK = 32'h1F1F1F1F;

  localparam real CLK_NS = 0.68966;
  localparam real HCLK_NS = 2.8572;

  // Ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic cost_valid = 1'b0;
  logic [COST_W-1:0] cost_data = '0;
  logic cost_ready;
  logic out_valid;
  logic [OUT_W-1:0] out_data;
  logic out_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [cva_pkg::SCAN_PORTS-1:0] scan_out;

  cva_top dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .cost_valid    (cost_valid),
    .cost_data     (cost_data),
    .cost_ready    (cost_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Clocks, hclk at an odd phase to clk
  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #0.411;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  longint unsigned cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("[%0t] %s", $realtime, message);
    $display("LONG BENCH FAIL");
    $fatal(1);
  endtask

  // Vector files
  string case_dir = "";
  logic [31:0] case_config [0:1];
  logic [63:0] case_kernel [0:255];
  int rows = 0;
  int passes = 0;
  int kernel_set = 0;
  int frame_words = 0;
  longint total_words = 0;

  task automatic open_vectors(input string name, output int fd);
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0)
      fail($sformatf("missing vector file %s/%s", case_dir, name));
  endtask

  // Next hex word of a file, comment lines skipped; 0 at the end of the file
  function automatic bit next_word(input int fd, output logic [OUT_W-1:0] word);
    string line;
    word = '0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", word) != 1)
        return 1'b0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic load_case();
    int fd;
    if (!$value$plusargs("case=%s", case_dir))
      fail("no +case=DIR");
    open_vectors("config.hex", fd);
    $fclose(fd);
    $readmemh({case_dir, "/config.hex"}, case_config);
    rows = int'(case_config[0][9:0]);
    passes = int'(case_config[0][18:16]);
    kernel_set = int'(case_config[0][24]);
    if (rows < 1 || rows > 800 || passes < 1 || passes > 4)
      fail($sformatf("config.hex gives H=%0d P=%0d", rows, passes));
    open_vectors($sformatf("kernel_set%0d.hex", kernel_set), fd);
    $fclose(fd);
    $readmemh($sformatf("%s/kernel_set%0d.hex", case_dir, kernel_set), case_kernel);
    frame_words = rows * COLS;
    total_words = longint'(frame_words) * passes;
    $display("[%0t] case %s: H=%0d P=%0d SET=%0d SHIFT=%08h, %0d words", $realtime, case_dir, rows, passes,
             kernel_set, case_config[1], total_words);
  endtask

  // AHB-Lite master, one transfer at a time, signals changed on the falling edge of hclk
  task automatic ahb_transfer(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    while (!ahb_hreadyout)
      @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout)
      @(negedge hclk);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [12:0] addr, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1'b1, addr, data, rdata, error);
    if (error)
      fail($sformatf("%s: ERROR response", what));
  endtask

  task automatic ahb_read(input logic [12:0] addr, output logic [31:0] data, input string what);
    bit error;
    ahb_transfer(1'b0, addr, '0, data, error);
    if (error)
      fail($sformatf("%s: ERROR response", what));
  endtask

  function automatic logic [12:0] kernel_address(input int layer, input int word, input int half);
    return 13'h1000 | 13'(kernel_set << 11) | 13'(layer << 9) | 13'(word << 3) | 13'(half << 2);
  endfunction

  // Streams, both sides changed on the falling edge of clk, where a transfer at the next rising edge is known
  int in_fd = 0;
  int out_fd = 0;
  longint fed = 0;
  longint checked = 0;
  bit stream_on = 1'b0;
  bit cost_taken = 1'b0;
  logic [OUT_W-1:0] next_in;
  logic [OUT_W-1:0] expected;
  longint unsigned start_cycle = 0;
  longint unsigned first_taken_cycle = 0;
  longint unsigned pass_end_cycle [4];
  longint unsigned row1_cycle [4];
  longint unsigned last_row_cycle [4];

  task automatic open_pass(input int pass);
    if (in_fd != 0)
      $fclose(in_fd);
    if (out_fd != 0)
      $fclose(out_fd);
    open_vectors($sformatf("in_pass%0d.hex", pass), in_fd);
    open_vectors($sformatf("out_pass%0d.hex", pass), out_fd);
  endtask

  // A pass's files must end with its last word
  task automatic close_pass(input int pass);
    logic [OUT_W-1:0] extra;
    if (next_word(in_fd, extra))
      fail($sformatf("in_pass%0d.hex holds more than %0d words", pass, frame_words));
    if (next_word(out_fd, extra))
      fail($sformatf("out_pass%0d.hex holds more than %0d words", pass, frame_words));
  endtask

  function automatic string describe(input longint index);
    int word;
    word = int'(index % frame_words);
    return $sformatf("pass %0d word %0d (row %0d, i %0d, strip %0d)", index / frame_words, word, word / COLS,
                     (word % COLS) / 4, word % 4);
  endfunction

  always @(negedge clk) begin : streams
    int pass;
    int word;

    // Output side
    out_ready = stream_on;
    if (out_valid === 1'b1 && stream_on) begin
      if (checked >= total_words)
        fail($sformatf("out_valid high after the frame's %0d results", total_words));
      if (!next_word(out_fd, expected))
        fail($sformatf("out_pass%0d.hex ends before %s", checked / frame_words, describe(checked)));
      if (out_data !== expected[OUT_W-1:0])
        fail($sformatf("result mismatch at %s\n  expected %h\n  actual   %h", describe(checked), expected,
                       out_data));
      pass = int'(checked / frame_words);
      word = int'(checked % frame_words);
      if (word == COLS)
        row1_cycle[pass] = cycle;
      if (word == (rows - 1) * COLS)
        last_row_cycle[pass] = cycle;
      checked++;
      if (checked % frame_words == 0) begin
        pass_end_cycle[pass] = cycle;
        close_pass(pass);
        $display("[%0t] pass %0d: %0d results checked, cycle %0d", $realtime, pass, frame_words,
                 cycle - start_cycle);
        if (pass + 1 < passes)
          open_pass(pass + 1);
      end
    end else if (stream_on && $isunknown(out_valid)) begin
      fail("out_valid unknown");
    end

    // Input side: a word once offered stays until it is taken. Past the frame's
    // last word a stray word stays offered, and must not be taken.
    if (cost_taken) begin
      if (fed >= total_words)
        fail($sformatf("a cost word was taken beyond the frame's %0d words", total_words));
      if (fed == 0)
        first_taken_cycle = cycle;
      fed++;
      cost_valid = 1'b0;
    end
    // A pass's first word waits until the previous pass's results are out, as its words are those results
    if (stream_on && !cost_valid) begin
      if (fed < total_words) begin
        if (fed % frame_words != 0 || fed == checked) begin
          if (!next_word(in_fd, next_in))
            fail($sformatf("in_pass%0d.hex ends before word %0d", fed / frame_words, fed % frame_words));
          cost_data = next_in[COST_W-1:0];
          cost_valid = 1'b1;
        end
      end else begin
        cost_data = ~cost_data;
        cost_valid = 1'b1;
      end
    end
    if (stream_on && $isunknown(cost_ready))
      fail("cost_ready unknown");
    cost_taken = cost_valid && cost_ready;
  end

  // Watchdog of 30 cycles a pixel, about twice the specification's limit
  longint unsigned watchdog_cycles = 0;

  initial begin
    wait (watchdog_cycles > 0);
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: no end after %0d cycles (%0d of %0d cost words taken, %0d results)", watchdog_cycles,
                   fed, total_words, checked));
  end

  // Run
  initial begin
    logic [31:0] data;
    real cycles_per_pixel;
    real steady;
    longint unsigned frame_cycles;

    $timeformat(-9, 3, " ns", 12);
    load_case();
    watchdog_cycles = 30 * total_words + 100000;

    // Both resets, then the core's reset status must clear
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    @(posedge clk);
    #(CLK_NS * 0.6);
    rst_n = 1'b1;
    do
      ahb_read(REG_STATUS, data, "STATUS after reset");
    while (data[1] !== 1'b0);

    // Kernel layers of the set, then the configuration
    for (int layer = 0; layer < passes; layer++)
      for (int word = 0; word < 54; word++) begin
        ahb_write(kernel_address(layer, word, 0), case_kernel[layer * 64 + word][31:0], "kernel low half");
        ahb_write(kernel_address(layer, word, 1), case_kernel[layer * 64 + word][63:32], "kernel high half");
      end
    ahb_write(REG_CONFIG, case_config[0], "CONFIG write");
    ahb_write(REG_SHIFT, case_config[1], "SHIFT write");
    ahb_read(REG_CONFIG, data, "CONFIG read");
    if (data !== (case_config[0] & CONFIG_MASK))
      fail($sformatf("CONFIG reads %08h", data));
    ahb_read(REG_SHIFT, data, "SHIFT read");
    if (data !== (case_config[1] & SHIFT_MASK))
      fail($sformatf("SHIFT reads %08h", data));

    // Frame
    open_pass(0);
    @(negedge clk);
    stream_on = 1'b1;
    start_cycle = cycle;
    ahb_write(REG_CTRL, 32'h1, "START");
    ahb_read(REG_STATUS, data, "STATUS after START");
    if (data[0] !== 1'b1 || data[2] !== kernel_set[0])
      fail($sformatf("STATUS %08h after START, expected BUSY and HELD_SET %0d", data, kernel_set));
    while (checked < total_words) begin
      repeat (4096) @(negedge hclk);
      ahb_read(REG_STATUS, data, "STATUS poll");
      if (checked < total_words && data[0] !== 1'b1)
        fail($sformatf("STATUS %08h with %0d of %0d results out", data, checked, total_words));
    end
    frame_cycles = pass_end_cycle[passes - 1] - start_cycle;

    // BUSY falls, and nothing more is taken or offered
    for (int polls = 0; ; polls++) begin
      ahb_read(REG_STATUS, data, "STATUS at the frame's end");
      if (data[0] === 1'b0)
        break;
      if (polls > 16)
        fail($sformatf("STATUS %08h 16 reads after the frame's last result", data));
    end
    repeat (2000) @(negedge clk);
    if (fed != total_words || checked != total_words)
      fail($sformatf("%0d cost words taken and %0d results checked of %0d", fed, checked, total_words));

    // Figures: the frame from START to its last result, and the steady rows of each pass
    cycles_per_pixel = real'(frame_cycles) / real'(total_words);
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE start_to_first_word_cycles %0d", first_taken_cycle - start_cycle);
    $display("FIGURE cycles_per_pixel %0.3f", cycles_per_pixel);
    $display("FIGURE frames_per_second_1450MHz %0.2f", 1.45e9 / real'(frame_cycles));
    for (int pass = 0; pass < passes; pass++)
      if (rows >= 3) begin
        steady = real'(last_row_cycle[pass] - row1_cycle[pass]) / real'((rows - 2) * COLS);
        $display("FIGURE pass%0d_steady_cycles_per_pixel %0.3f", pass, steady);
      end
    $display("[%0t] %0d results checked, %0d cycles", $realtime, checked, cycle);
    $display("LONG BENCH PASS");
    $finish;
  end

endmodule
