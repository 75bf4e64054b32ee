// Self-checking testbench of cva_top, driven and checked at the ports only
module cva_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Words and registers
  localparam int COST_W = 264;
  localparam int OUT_W = 280;
  localparam int COLS = 1280;
  localparam int MAX_WORDS = 8 * COLS;

  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_CONFIG = 13'h004;
  localparam logic [12:0] REG_SHIFT = 13'h008;
  localparam logic [12:0] REG_CTRL = 13'h00C;
  localparam logic [12:0] REG_STATUS = 13'h010;
  localparam logic [31:0] ID_VALUE = 32'h43564132;
  localparam logic [31:0] CONFIG_RESET = 32'h00030320;
  localparam logic [31:0] CONFIG_MASK = 32'h010703FF;
  localparam logic [31:0] SHIFT_MASK = 32'h1F1F1F1F;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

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
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [cva_pkg::SCAN_PORTS-1:0] scan_in = '0;
  logic [cva_pkg::SCAN_PORTS-1:0] scan_out;

  // A second slave on the bus can hold hready low (other_slave_busy)
  logic other_slave_busy = 1'b0;
  assign ahb_hready = ahb_hreadyout & ~other_slave_busy;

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
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run selection
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 0.68966;

  // Clocks. hclk starts at an odd phase so that its edges wander against clk.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.411;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  longint unsigned cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Failure report
  task automatic fail(input string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $finish;

    // $finish ends the run at the end of this time step, so the caller stops here
    forever
      @(posedge clk);
  endtask

  // Random numbers, reproducible from +seed whatever the simulator does with its own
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
  logic [31:0] case_config [0:1];
  logic [63:0] case_kernel [0:1][0:255];
  logic [63:0] kernel_file [0:255];
  logic [COST_W-1:0] in_words [0:MAX_WORDS-1];
  logic [OUT_W-1:0] out_words [0:MAX_WORDS-1];
  string case_name = "";
  int case_rows = 0;
  int case_passes = 0;
  int case_set = 0;

  localparam logic [COST_W-1:0] IN_FILL = {COST_W{1'b1}};
  localparam logic [OUT_W-1:0] OUT_FILL = {OUT_W{1'b1}};

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("missing vector file %s", path));
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string dir;
    int words;
    dir = {"tests/cases/", name, "/"};
    case_name = name;

    require_file({dir, "config.hex"});
    $readmemh({dir, "config.hex"}, case_config);
    case_rows = int'(case_config[0][9:0]);
    case_passes = int'(case_config[0][18:16]);
    case_set = int'(case_config[0][24]);
    words = case_rows * COLS;
    if (case_rows < 1 || case_passes < 1 || words * case_passes > MAX_WORDS)
      fail($sformatf("%s: config.hex gives H=%0d P=%0d, which this bench can't hold", name, case_rows, case_passes));

    for (int s = 0; s < 2; s++) begin
      require_file($sformatf("%skernel_set%0d.hex", dir, s));
      $readmemh($sformatf("%skernel_set%0d.hex", dir, s), kernel_file);
      for (int a = 0; a < 256; a++)
        case_kernel[s][a] = kernel_file[a];
    end

    for (int i = 0; i < MAX_WORDS; i++) begin
      in_words[i] = IN_FILL;
      out_words[i] = OUT_FILL;
    end
    for (int p = 0; p < case_passes; p++) begin
      require_file($sformatf("%sin_pass%0d.hex", dir, p));
      require_file($sformatf("%sout_pass%0d.hex", dir, p));
      $readmemh($sformatf("%sin_pass%0d.hex", dir, p), in_words, p * words);
      $readmemh($sformatf("%sout_pass%0d.hex", dir, p), out_words, p * words);
    end

    // A short or long file leaves the fill pattern at a pass's end or past the last
    for (int p = 0; p < case_passes; p++)
      if (in_words[(p + 1) * words - 1] === IN_FILL || out_words[(p + 1) * words - 1] === OUT_FILL)
        fail($sformatf("%s: pass %0d vectors are shorter than %0d words", name, p, words));
    if (words * case_passes < MAX_WORDS)
      if (in_words[words * case_passes] !== IN_FILL || out_words[words * case_passes] !== OUT_FILL)
        fail($sformatf("%s: vectors are longer than %0d words a pass", name, words));
    $display("[%0t] case %s: H=%0d P=%0d SET=%0d SHIFT=%08h", $realtime, name, case_rows, case_passes,
             case_set, case_config[1]);
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master. Transfers queue up and run pipelined: each address phase
  // overlaps the previous data phase. Signals change on the falling edge of hclk,
  // where hready and the slave's outputs already hold for the next rising edge.

  localparam int AQ = 256;
  logic aq_write [AQ];
  logic [12:0] aq_addr [AQ];
  logic [2:0] aq_size [AQ];
  logic [1:0] aq_trans [AQ];
  logic aq_sel [AQ];
  logic [31:0] aq_wdata [AQ];
  logic [31:0] aq_rdata [AQ];
  logic aq_error [AQ];
  logic aq_abandoned [AQ];
  int aq_waits [AQ];
  realtime aq_time [AQ];
  realtime aq_accepted [AQ];

  int aq_pushed = 0;
  int aq_issued = 0;
  int aq_done = 0;
  int data_phase = -1;
  int address_pending = -1;
  bit error_first = 1'b0;
  bit master_hold = 1'b0;
  bit fabric_release = 1'b0;
  int waiting_id = -1;
  bit waiting_high_half = 1'b0;

  // CORE_RESET rises within four hclk cycles of the core entering reset (two or
  // three clk cycles after rst_n falls), stays until 16 clk cycles after the core
  // leaves reset (two or three after rst_n rises), then falls within four hclk.
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = -1.0e9;
  always @(negedge rst_n)
    rst_fall_time = $realtime;
  always @(posedge rst_n)
    rst_rise_time = $realtime;

  task automatic check_core_reset_flag(input logic flag, input realtime at);
    bit in_reset;
    realtime set_by;
    realtime held_until;
    realtime clear_by;
    in_reset = rst_fall_time > rst_rise_time;
    set_by = rst_fall_time + 3.0 * period_ns + 4.0 * HCLK_NS;
    held_until = in_reset ? 1.0e18 : rst_rise_time + 33.0 * period_ns;
    clear_by = rst_rise_time + 34.0 * period_ns + 4.0 * HCLK_NS + 0.1;
    if (at >= set_by && at <= held_until && flag !== 1'b1)
      fail($sformatf("STATUS.CORE_RESET clear %0.1f ns after rst_n fell and %0.1f ns after it rose",
                     at - rst_fall_time, at - rst_rise_time));
    if (!in_reset && at >= clear_by && flag !== 1'b0)
      fail($sformatf("STATUS.CORE_RESET still set %0.1f ns after rst_n rose", at - rst_rise_time));
    if (in_reset && at < rst_fall_time + 2.0 * period_ns && at >= rst_rise_time + 34.0 * period_ns +
        4.0 * HCLK_NS + 0.1 && flag !== 1'b0)
      fail("STATUS.CORE_RESET set before the core can be in reset");
  endtask

  function automatic int slot(input int id);
    return id % AQ;
  endfunction

  task automatic drive_address(input int id);
    if (id < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = IDLE;
      ahb_haddr = '0;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
    end else begin
      ahb_hsel = aq_sel[slot(id)];
      ahb_htrans = aq_trans[slot(id)];
      ahb_haddr = aq_addr[slot(id)];
      ahb_hwrite = aq_write[slot(id)];
      ahb_hsize = aq_size[slot(id)];
    end
  endtask

  always @(negedge hclk) begin : ahb_master
    int s;

    // The reset controller releases hresetn here, so that the first address phase meets the first edge out of reset
    if (!hresetn && fabric_release) begin
      hresetn = 1'b1;
      fabric_release = 1'b0;
    end

    if (!hresetn) begin
      // The master is in reset too: the bus goes idle and issued transfers are abandoned
      while (aq_done < aq_issued) begin
        aq_abandoned[slot(aq_done)] = 1'b1;
        aq_done++;
      end
      data_phase = -1;
      address_pending = -1;
      error_first = 1'b0;
      drive_address(-1);
      ahb_hwdata = '0;
    end else if (!master_hold) begin
      // Data phase over the next edge, which completes it when hreadyout is high
      if (data_phase < 0) begin
        if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0)
          fail($sformatf("idle slave drives hreadyout=%0b hresp=%0b hrdata=%08h", ahb_hreadyout, ahb_hresp,
                         ahb_hrdata));
      end else begin
        s = slot(data_phase);
        ahb_hwdata = aq_wdata[s];
        if (error_first && !(ahb_hreadyout && ahb_hresp))
          fail($sformatf("ERROR response at %03h without its second cycle", aq_addr[s]));
        if (ahb_hrdata != 0 && !(ahb_hreadyout && !ahb_hresp && !aq_write[s] && aq_sel[s] && aq_trans[s] == NONSEQ))
          fail($sformatf("hrdata=%08h outside the data phase of an OKAY read (%s %03h)", ahb_hrdata,
                         aq_write[s] ? "write" : "read", aq_addr[s]));
        if (ahb_hreadyout) begin
          aq_error[s] = ahb_hresp;
          aq_rdata[s] = ahb_hrdata;
          aq_time[s] = $realtime;
          error_first = 1'b0;
          if (!ahb_hresp && !aq_write[s] && aq_sel[s] && aq_trans[s] == NONSEQ && aq_addr[s] == REG_STATUS)
            check_core_reset_flag(ahb_hrdata[1], aq_accepted[s]);
          aq_done++;
        end else begin
          aq_waits[s]++;
          error_first = ahb_hresp;
        end
      end

      // The transfer that is in a wait state now, for tests that act on it
      if (data_phase >= 0 && !ahb_hreadyout && !ahb_hresp) begin
        waiting_id = data_phase;
        waiting_high_half = aq_write[slot(data_phase)] && aq_addr[slot(data_phase)][12] && aq_addr[slot(data_phase)][2];
      end else begin
        waiting_id = -1;
        waiting_high_half = 1'b0;
      end

      // Address phase: a transfer stays on the bus until hready takes it
      if (address_pending < 0 && aq_issued < aq_pushed) begin
        address_pending = aq_issued;
        aq_issued++;
      end
      drive_address(address_pending);
      if (ahb_hready) begin
        data_phase = address_pending;
        if (address_pending >= 0)
          aq_accepted[slot(address_pending)] = $realtime + HCLK_NS / 2.0;
        address_pending = -1;
      end
    end
  end

  task automatic ahb_push(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, input logic [1:0] trans, input bit sel, output int id);
    int s;
    wait (aq_pushed - aq_done < AQ - 4);
    id = aq_pushed;
    s = slot(id);
    aq_write[s] = write;
    aq_addr[s] = addr;
    aq_size[s] = size;
    aq_trans[s] = trans;
    aq_sel[s] = sel;
    aq_wdata[s] = wdata;
    aq_rdata[s] = '0;
    aq_error[s] = 1'b0;
    aq_abandoned[s] = 1'b0;
    aq_waits[s] = 0;
    aq_pushed++;
  endtask

  task automatic ahb_wait(input int id);
    wait (aq_done > id);
  endtask

  function automatic bit is_kernel(input logic [12:0] addr);
    return addr[12];
  endfunction

  // Checks a finished transfer against the response that the interface document gives
  task automatic ahb_check(input int id, input int expected, input string what);
    int s;
    bit ctrl;
    bit high;
    s = slot(id);
    if (aq_abandoned[s])
      fail($sformatf("%s: transfer abandoned", what));
    if (expected == OKAY && aq_error[s])
      fail($sformatf("%s: ERROR response, expected OKAY", what));
    if (expected == ERROR && !aq_error[s])
      fail($sformatf("%s: OKAY response, expected ERROR", what));

    // A CTRL write takes one wait state, a START more until the core has it, and
    // a high half waits for the core. An ERROR decided without the core starts
    // right after the address phase, or after the wait state of a CTRL write.
    ctrl = aq_write[s] && aq_sel[s] && aq_trans[s] == NONSEQ && aq_addr[s] == REG_CTRL && aq_size[s] == 3'd2;
    high = aq_write[s] && aq_sel[s] && aq_trans[s] == NONSEQ && is_kernel(aq_addr[s]) && aq_addr[s][2];
    if (!aq_error[s] && ctrl && !aq_wdata[s][0] && aq_waits[s] != 1)
      fail($sformatf("%s: CTRL write with START clear took %0d wait states, expected one", what, aq_waits[s]));
    if (!aq_error[s] && ctrl && aq_wdata[s][0] && aq_waits[s] < 1)
      fail($sformatf("%s: START ended with no wait state", what));
    if (!aq_error[s] && !ctrl && !high && aq_waits[s] != 0)
      fail($sformatf("%s: OKAY after %0d wait states, expected none", what, aq_waits[s]));
    if (aq_error[s] && expected == ERROR && aq_waits[s] != (ctrl ? 2 : 1))
      fail($sformatf("%s: ERROR after %0d wait states, expected %0d", what, aq_waits[s] - 1, ctrl ? 1 : 0));
  endtask

  task automatic ahb_write(input logic [12:0] addr, input logic [31:0] data, input int expected,
                           input string what);
    int id;
    ahb_push(1'b1, addr, data, 3'd2, NONSEQ, 1'b1, id);
    ahb_wait(id);
    ahb_check(id, expected, what);
  endtask

  task automatic ahb_read(input logic [12:0] addr, output logic [31:0] data, input int expected,
                          input string what);
    int id;
    ahb_push(1'b0, addr, '0, 3'd2, NONSEQ, 1'b1, id);
    ahb_wait(id);
    ahb_check(id, expected, what);
    data = aq_rdata[slot(id)];
  endtask

  task automatic expect_register(input logic [12:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(addr, data, OKAY, what);
    if (data !== value)
      fail($sformatf("%s: read %08h, expected %08h", what, data, value));
  endtask

  // STATUS fields, -1 where any value will do. HELD_SET has a meaning only while BUSY is 1.
  function automatic bit status_is(input logic [31:0] value, input int busy, input int core_reset,
                                   input int held_set, input int low_held);
    return value[31:4] == 0 && (busy < 0 || value[0] == busy[0]) && (core_reset < 0 || value[1] == core_reset[0]) &&
           (held_set < 0 || value[2] == held_set[0]) && (low_held < 0 || value[3] == low_held[0]);
  endfunction

  task automatic expect_status(input int busy, input int core_reset, input int held_set, input int low_held,
                               input string what);
    logic [31:0] data;
    ahb_read(REG_STATUS, data, OKAY, what);
    if (!status_is(data, busy, core_reset, held_set, low_held))
      fail($sformatf("%s: STATUS %08h, expected BUSY=%0d CORE_RESET=%0d HELD_SET=%0d LOW_HELD=%0d (-1: any)", what,
                     data, busy, core_reset, held_set, low_held));
  endtask

  task automatic hclk_idle(input int cycles);
    wait (aq_done == aq_pushed);
    repeat (cycles) @(negedge hclk);
  endtask

  function automatic logic [12:0] kernel_address(input int set, input int layer, input int word, input int half);
    return 13'h1000 | 13'(set << 11) | 13'(layer << 9) | 13'(word << 3) | 13'(half << 2);
  endfunction

  // Kernel words as two pipelined writes, low half first
  task automatic write_kernel_words(input int set, input int layer, input int first, input int last);
    int id;
    int first_id;
    first_id = aq_pushed;
    for (int w = first; w <= last; w++) begin
      ahb_push(1'b1, kernel_address(set, layer, w, 0), case_kernel[set][layer * 64 + w][31:0], 3'd2, NONSEQ,
               1'b1, id);
      ahb_push(1'b1, kernel_address(set, layer, w, 1), case_kernel[set][layer * 64 + w][63:32], 3'd2, NONSEQ,
               1'b1, id);
    end
    ahb_wait(id);
    for (int i = first_id; i <= id; i++)
      ahb_check(i, OKAY, $sformatf("kernel write set %0d layer %0d word %0d", set, layer, first + (i - first_id) / 2));
  endtask

  task automatic write_layers(input int set, input int layers);
    for (int l = 0; l < layers; l++)
      write_kernel_words(set, l, 0, 53);
  endtask


  // ---------------------------------------------------------------------------
  // Streams. Both sides change on the falling edge of clk, so a transfer at the
  // next rising edge is known there: valid and ready are both high.

  bit stream_on = 1'b0;
  bit accept_allowed = 1'b0;
  bit out_expected = 1'b0;
  bit reset_seen = 1'b0;
  int frame_words = 0;
  int frame_total = 0;
  int feed_index = 0;
  int check_index = 0;
  int gap_percent = 0;
  int stall_percent = 0;
  int stall_at [4] = '{-1, -1, -1, -1};
  int stall_cycles = 0;
  int stall_left = 0;
  int feed_limit = -1;
  int take_limit = -1;
  bit frame_done = 1'b0;
  bit cost_taken = 1'b0;
  bit last_pending = 1'b0;
  realtime frame_done_time = 0.0;
  longint unsigned row1_cycle = 0;
  longint unsigned last_row_cycle = 0;
  bit out_was_waiting = 1'b0;
  logic [OUT_W-1:0] out_was_data = '0;
  int core_reset_age = 0;

  always @(posedge clk)
    core_reset_age <= rst_n ? 0 : core_reset_age + 1;

  function automatic string describe(input int index);
    int pass;
    int word;
    int position;
    pass = index / frame_words;
    word = index % frame_words;
    position = word % COLS;
    return $sformatf("pass %0d word %0d (row %0d, i %0d, strip %0d)", pass, word, word / COLS, position / 4,
                     position % 4);
  endfunction

  function automatic string field_report(input logic [OUT_W-1:0] expected, input logic [OUT_W-1:0] actual);
    string text;
    text = "";
    for (int s = 0; s < 8; s++)
      if (expected[32 * s +: 32] !== actual[32 * s +: 32])
        text = {text, $sformatf(" slot%0d", s)};
    if (expected[263:256] !== actual[263:256])
      text = {text, " base"};
    if (expected[275:264] !== actual[275:264])
      text = {text, $sformatf(" disparity(%03h, not %03h)", actual[275:264], expected[275:264])};
    if (expected[277:276] !== actual[277:276])
      text = {text, " strip"};
    if (expected[278] !== actual[278])
      text = {text, " row_end"};
    if (expected[279] !== actual[279])
      text = {text, " pass_end"};
    return text;
  endfunction

  function automatic bit stall_hit(input int index);
    for (int i = 0; i < 4; i++)
      if (stall_at[i] == index) begin
        stall_at[i] = -1;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic logic [COST_W-1:0] next_cost_word();
    return feed_index < frame_total ? in_words[feed_index] : ~in_words[0];
  endfunction

  // A run may stop offering the frame's words at feed_limit
  function automatic bit offer_word();
    if (feed_index >= frame_total)
      return 1'b1;
    if (feed_limit >= 0 && feed_index >= feed_limit)
      return 1'b0;
    return random_below(100) >= gap_percent;
  endfunction

  always @(negedge clk) begin : streams
    bit take_out;

    // Four cycles into a core reset nothing of the frame may remain
    if (core_reset_age == 4) begin
      accept_allowed = 1'b0;
      out_expected = 1'b0;
      reset_seen = 1'b1;
    end
    if (reset_seen && $isunknown({cost_ready, out_valid}))
      fail($sformatf("cost_ready=%b out_valid=%b", cost_ready, out_valid));
    if (core_reset_age >= 4 && (cost_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("cost_ready=%b out_valid=%b during the core reset", cost_ready, out_valid));

    // Output side
    if (core_reset_age == 0 && out_was_waiting && (out_valid !== 1'b1 || out_data !== out_was_data))
      fail($sformatf("out_valid or out_data changed before the word was taken (%s)", describe(check_index)));
    if (stall_left > 0) begin
      stall_left--;
      out_ready = 1'b0;
    end else if (stream_on && stall_hit(check_index)) begin
      stall_left = stall_cycles - 1;
      out_ready = 1'b0;
    end else if (take_limit >= 0 && check_index >= take_limit) begin
      out_ready = 1'b0;
    end else begin
      out_ready = random_below(100) >= stall_percent;
    end
    if (reset_seen && out_valid === 1'b1 && (!out_expected || !stream_on || check_index >= frame_total))
      fail($sformatf("out_valid high with no result expected (%0d of %0d taken)", check_index, frame_total));
    take_out = out_valid === 1'b1 && out_ready;
    if (take_out && out_expected) begin
      if (out_data !== out_words[check_index])
        fail($sformatf("%s: result mismatch at %s\n  expected %h\n  actual   %h\n  differs in:%s", case_name,
                       describe(check_index), out_words[check_index], out_data,
                       field_report(out_words[check_index], out_data)));
      if (check_index == COLS)
        row1_cycle = cycle;
      if (check_index == (case_rows - 1) * COLS)
        last_row_cycle = cycle;
      check_index++;
      if (check_index == frame_total)
        last_pending = 1'b1;
    end
    out_was_waiting = core_reset_age == 0 && out_valid === 1'b1 && !out_ready;
    out_was_data = out_data;

    // Input side: a word once offered stays until it is taken. Past the frame's
    // last word a stray word stays offered, and must not be taken.
    if (!stream_on) begin
      cost_valid = 1'b0;
    end else if (cost_taken) begin
      feed_index++;
      cost_valid = offer_word();
      cost_data = next_cost_word();
    end else if (!cost_valid) begin
      cost_valid = offer_word();
      cost_data = next_cost_word();
    end
    cost_taken = cost_valid && cost_ready === 1'b1 && core_reset_age < 4;
    if (cost_taken) begin
      if (!accept_allowed)
        fail($sformatf("cost word %0d was taken while no frame was started", feed_index));
      if (feed_index >= frame_total)
        fail($sformatf("a cost word was taken beyond the frame's %0d words", frame_total));
      if (feed_index % frame_words == 0 && feed_index > 0 && check_index < feed_index)
        fail($sformatf("the first word of pass %0d was taken with %0d results of the previous pass still out",
                       feed_index / frame_words, feed_index - check_index));
    end
  end

  always @(posedge clk) begin
    if (last_pending) begin
      last_pending <= 1'b0;
      frame_done <= 1'b1;
      frame_done_time = $realtime;
    end
  end

  // Both streams start afresh on the loaded case, with the cost port idle for a cycle
  task automatic arm_streams();
    @(negedge clk);
    stream_on = 1'b0;
    @(negedge clk);
    frame_words = case_rows * COLS;
    frame_total = frame_words * case_passes;
    feed_index = 0;
    check_index = 0;
    feed_limit = -1;
    take_limit = -1;
    frame_done = 1'b0;
    frame_done_time = 1.0e18;
    row1_cycle = 0;
    last_row_cycle = 0;
    out_expected = 1'b1;
    stream_on = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Frames

  logic [31:0] status;

  task automatic program_case();
    ahb_write(REG_CONFIG, case_config[0], OKAY, "CONFIG write");
    ahb_write(REG_SHIFT, case_config[1], OKAY, "SHIFT write");
    expect_register(REG_CONFIG, case_config[0] & CONFIG_MASK, "CONFIG read back");
    expect_register(REG_SHIFT, case_config[1] & SHIFT_MASK, "SHIFT read back");
  endtask

  task automatic start_frame();
    accept_allowed = 1'b1;
    ahb_write(REG_CTRL, 32'h1, OKAY, "START");
    check_started();
  endtask

  task automatic check_started();
    ahb_read(REG_STATUS, status, OKAY, "STATUS after START");
    if (!status_is(status, 1, 0, case_set, -1))
      fail($sformatf("STATUS after START is %08h, expected BUSY and HELD_SET %0d", status, case_set));
  endtask

  // STATUS keeps BUSY and HELD_SET until the frame's last word is taken, then BUSY falls
  task automatic finish_frame(input int poll_gap);
    int id;
    int polls;
    while (!frame_done) begin
      ahb_push(1'b0, REG_STATUS, '0, 3'd2, NONSEQ, 1'b1, id);
      ahb_wait(id);
      ahb_check(id, OKAY, "STATUS poll");
      if (aq_time[slot(id)] < frame_done_time && !status_is(aq_rdata[slot(id)], 1, 0, case_set, -1))
        fail($sformatf("STATUS %08h before the frame's last word was taken (%0d of %0d)", aq_rdata[slot(id)],
                       check_index, frame_total));
      for (int i = 0; i < poll_gap && !frame_done; i++)
        @(negedge hclk);
    end
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status, OKAY, "STATUS at the frame's end");
      polls++;
      if (polls > 16)
        fail($sformatf("STATUS.BUSY still set 16 reads after the frame's last word (STATUS %08h)", status));
    end while (status[0] !== 1'b0);
    if (!status_is(status, 0, 0, -1, -1))
      fail($sformatf("STATUS %08h after the frame's end", status));
    accept_allowed = 1'b0;
    $display("[%0t] frame %s done at cycle %0d, %0d results checked", $realtime, case_name, cycle, check_index);
  endtask

  task automatic run_case(input string name, input int poll_gap);
    load_case(name);
    write_layers(case_set, case_passes);
    program_case();
    arm_streams();
    start_frame();
    finish_frame(poll_gap);
  endtask

  task automatic core_reset_rise();
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready(input bit busy);
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status, OKAY, "STATUS after a core reset");
      polls++;
      if (polls > 40)
        fail($sformatf("STATUS.CORE_RESET still set 40 reads after rst_n rose (STATUS %08h)", status));
    end while (status[1] !== 1'b0);
    if (!status_is(status, busy, 0, -1, -1))
      fail($sformatf("STATUS %08h once the core is out of reset, expected BUSY=%0b", status, busy));
  endtask

  task automatic expect_status_low_held(input bit held, input string what);
    ahb_read(REG_STATUS, status, OKAY, "STATUS");
    if (status[3] !== held)
      fail($sformatf("STATUS.LOW_HELD=%b %s, expected %b", status[3], what, held));
  endtask

  task automatic ahb_sized(input bit write, input logic [12:0] addr, input logic [31:0] data,
                           input logic [2:0] size, input int expected, input string what);
    int id;
    ahb_push(write, addr, data, size, NONSEQ, 1'b1, id);
    ahb_wait(id);
    ahb_check(id, expected, what);
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // A mutant that also sends every west word on to the east bus survives. A
  // word for the west tiles alone never finds the east stage full or the east
  // fork holding a word, so the extra copy is dropped at the east fork in its
  // first cycle there and delays nothing; every word and result is taken in
  // the same cycle with and without it.
  task automatic test_workload();
    real cycles_per_pixel;
    load_case("top_workload");
    write_layers(case_set, case_passes);
    program_case();
    arm_streams();
    start_frame();
    finish_frame(256);

    // Steady rows: from the first result of row 1 to the first of row H-1, over (H-2) x 1280 pixels
    if (case_rows < 3 || last_row_cycle <= row1_cycle)
      fail("the workload case has too few rows to measure");
    cycles_per_pixel = real'(last_row_cycle - row1_cycle) / real'((case_rows - 2) * COLS);
    $display("FIGURE cycles_per_pixel %0.3f", cycles_per_pixel);
  endtask

  // Two mutants of the pass change survive. Tile 0's busy flag always falls
  // first, because its last result leaves three words ahead of the pass's last,
  // and the kernel store's layer select moves only between passes, long after
  // the 54-word broadcast of the pass has ended.
  //
  // A frame after reset, then one after a set and pass-count change. The second
  // set is written while the first frame runs. The second frame meets random
  // cost gaps, and the output stalls for long at a row boundary, on both sides
  // of the pass boundary and before the frame's last word.
  task automatic test_switch();
    logic [63:0] next_kernel [0:1][0:255];
    int words;
    load_case("top_switch");
    next_kernel = case_kernel;
    load_case("top_rows1");
    write_layers(case_set, case_passes);
    program_case();
    arm_streams();
    start_frame();
    case_kernel = next_kernel;
    write_layers(1, 2);
    finish_frame(64);

    load_case("top_switch");
    if (case_set != 1 || case_passes != 2)
      fail("top_switch should run set 1 with two passes");
    program_case();
    words = case_rows * COLS;
    gap_percent = 30;
    stall_percent = 10;
    stall_cycles = 3000;
    stall_at = '{COLS, words - 1, words, 2 * words - 1};
    arm_streams();
    start_frame();
    finish_frame(64);
  endtask

  // Core reset in mid-row while a high-half kernel write waits for the core,
  // then a START in flight at a second core reset
  // START against a short core reset
  // A START whose request rises around a two-cycle core reset, the reset
  // stepped by 0.1 ns over 12 ns of the wait state. A START that ends with
  // ERROR must start no frame (the interface document's reset table).
  task automatic test_start_sweep();
    int id;
    load_case("top_rows1");
    write_layers(case_set, 1);
    program_case();
    for (int k = 0; k < 120; k++) begin
      hclk_idle(2);
      ahb_push(1'b1, REG_CTRL, 32'h1, 3'd2, NONSEQ, 1'b1, id);
      wait (aq_issued > id);
      #(0.1 * k);
      rst_n = 1'b0;
      #(2.0 * period_ns);
      rst_n = 1'b1;
      ahb_wait(id);
      do begin
        ahb_read(REG_STATUS, status, OKAY, "STATUS after a short reset");
      end while (status[1] !== 1'b0);
      if (aq_error[slot(id)] && status[0]) begin
        fail($sformatf("a START that ended with ERROR at a core reset %0.1f ns into its wait state started a frame", 0.1 * k));
      end
      if (status[0]) begin
        @(negedge clk);
        rst_n = 1'b0;
        wait (core_reset_age >= 30);
        core_reset_rise();
        wait_core_ready(1'b0);
      end
    end
  endtask

  task automatic test_core_reset();
    logic [63:0] next_set0 [0:255];
    int low_ids [27:53];
    int high_ids [27:53];
    bit redo [0:53];
    int held;
    int id;
    int id_before;
    int id_high;
    int id_after;
    logic [31:0] status_before;
    logic [31:0] status_after;

    // Frame 1 runs top_rows2 on set 1. Set 0 of top_rows1 goes in half before it and half during it.
    load_case("top_rows1");
    next_set0 = case_kernel[0];
    load_case("top_rows2");
    case_kernel[0] = next_set0;
    write_layers(1, 1);
    write_kernel_words(0, 0, 0, 26);
    program_case();
    arm_streams();
    start_frame();
    wait (feed_index >= COLS + 640);
    for (int w = 27; w < 54; w++) begin
      ahb_push(1'b1, kernel_address(0, 0, w, 0), next_set0[w][31:0], 3'd2, NONSEQ, 1'b1, low_ids[w]);
      ahb_push(1'b1, kernel_address(0, 0, w, 1), next_set0[w][63:32], 3'd2, NONSEQ, 1'b1, high_ids[w]);
    end

    // rst_n falls while a high half waits for the core, cost_valid high. CORE_RESET
    // is set within three clk and four hclk cycles, and the write must then end
    // without waiting for the core, with ERROR in two more hclk cycles.
    wait (waiting_high_half);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    id = waiting_id;
    $display("[%0t] rst_n falls at cost word %0d, result %0d, kernel word %0d waiting", $realtime, feed_index,
             check_index, aq_addr[slot(id)][8:3]);
    #(3.0 * period_ns + 7.0 * HCLK_NS);
    if (aq_done <= id)
      fail($sformatf("the high-half kernel write of word %0d still waits %0.1f ns after rst_n fell",
                     aq_addr[slot(id)][8:3], $realtime - rst_fall_time));
    ahb_wait(high_ids[53]);

    // A high half that ended OKAY was written; the others are repeated later
    held = -1;
    for (int w = 0; w < 54; w++)
      redo[w] = 1'b0;
    for (int w = 27; w < 54; w++) begin
      ahb_check(low_ids[w], OKAY, "low-half kernel write around a core reset");
      ahb_check(high_ids[w], EITHER, "high-half kernel write around a core reset");
      redo[w] = aq_error[slot(high_ids[w])];
      if (redo[w] && held < 0)
        held = w;
    end
    if (held < 0)
      fail("no high-half kernel write ended with ERROR after rst_n fell");

    // In the core reset the fabric's registers work, and what needs the core ends with ERROR at once
    load_case("top_rows1");
    wait (core_reset_age >= 24);
    expect_status(-1, 1, -1, -1, "STATUS in the core reset");
    ahb_write(REG_CONFIG, 32'h01020304, OKAY, "CONFIG write in the core reset");
    expect_register(REG_CONFIG, 32'h01020304 & CONFIG_MASK, "CONFIG read in the core reset");
    program_case();
    ahb_write(kernel_address(0, 0, 60, 0), 32'h0000DEAD, OKAY, "low-half kernel write in the core reset");
    ahb_write(kernel_address(0, 0, 60, 1), 32'hDEAD0000, ERROR, "high-half kernel write in the core reset");
    ahb_write(REG_CTRL, 32'h1, ERROR, "START in the core reset");
    ahb_write(kernel_address(0, 0, held, 0), next_set0[held][31:0], OKAY, "low-half kernel write in the core reset");
    expect_status(-1, 1, -1, 1, "STATUS with a low half held in the core reset");
    hclk_idle(2);

    // First hclk cycle after the core reset: STATUS, the high half, STATUS
    @(negedge hclk);
    #0.2;
    rst_n = 1'b1;
    ahb_push(1'b0, REG_STATUS, '0, 3'd2, NONSEQ, 1'b1, id_before);
    ahb_push(1'b1, kernel_address(0, 0, held, 1), next_set0[held][63:32], 3'd2, NONSEQ, 1'b1, id_high);
    ahb_push(1'b0, REG_STATUS, '0, 3'd2, NONSEQ, 1'b1, id_after);
    ahb_wait(id_after);
    ahb_check(id_before, OKAY, "STATUS in the first cycle after the core reset");
    ahb_check(id_high, EITHER, "high-half kernel write after the core reset");
    ahb_check(id_after, OKAY, "STATUS after the high-half kernel write");
    status_before = aq_rdata[slot(id_before)];
    status_after = aq_rdata[slot(id_after)];
    if (aq_error[slot(id_high)] && status_before[1] === 1'b0)
      fail($sformatf("a high-half write ended with ERROR after STATUS %08h showed the core out of reset",
                     status_before));
    if (!aq_error[slot(id_high)] && status_after[1] === 1'b1)
      fail($sformatf("a high-half write ended OKAY before STATUS %08h showed CORE_RESET", status_after));
    if (aq_accepted[slot(id_high)] <= rst_rise_time + 18.0 * period_ns &&
        (!aq_error[slot(id_high)] || aq_waits[slot(id_high)] != 1))
      fail("a high-half write while CORE_RESET must still be set did not end with ERROR at once");
    if (!aq_error[slot(id_high)])
      redo[held] = 1'b0;
    $display("[%0t] after the core reset: STATUS %08h, high half %s, STATUS %08h", $realtime, status_before,
             aq_error[slot(id_high)] ? "ERROR" : "OKAY", status_after);
    wait_core_ready(1'b0);
    expect_register(REG_CONFIG, case_config[0] & CONFIG_MASK, "CONFIG after the core reset");
    expect_register(REG_SHIFT, case_config[1] & SHIFT_MASK, "SHIFT after the core reset");

    // No cost word may be taken and no result offered until a new START
    repeat (400) @(negedge clk);
    for (int w = 27; w < 54; w++)
      if (redo[w])
        write_kernel_words(0, 0, w, w);

    // The fabric sees even a reset of two clk cycles
    @(negedge hclk);
    #0.01;
    rst_n = 1'b0;
    #(2.0 * period_ns);
    rst_n = 1'b1;
    begin
      int first;
      bit seen;
      first = aq_pushed;
      for (int i = 0; i < 16; i++)
        ahb_push(1'b0, REG_STATUS, '0, 3'd2, NONSEQ, 1'b1, id);
      ahb_wait(id);
      seen = 1'b0;
      for (int i = first; i <= id; i++) begin
        ahb_check(i, OKAY, "STATUS after a short core reset");
        seen |= aq_rdata[slot(i)][1];
      end
      if (!seen || aq_rdata[slot(id)][1] !== 1'b0)
        fail("STATUS.CORE_RESET did not show a core reset of two clk cycles");
    end

    // START whose request is high across a core reset of two clk cycles. rst_n
    // falls 3 ns into the wait state, after the request has risen, and the core
    // is out of reset before the fabric sees CORE_RESET and ends the START with
    // ERROR. The core must not act on the request that it finds high.
    @(negedge clk);
    stream_on = 1'b0;
    ahb_push(1'b1, REG_CTRL, 32'h1, 3'd2, NONSEQ, 1'b1, id);
    wait (waiting_id == id);
    #3.0;
    rst_n = 1'b0;
    #(2.0 * period_ns);
    rst_n = 1'b1;
    ahb_wait(id);
    ahb_check(id, EITHER, "START across a short core reset");
    do
      ahb_read(REG_STATUS, status, OKAY, "STATUS after a START across a short core reset");
    while (status[1] !== 1'b0);
    $display("[%0t] START across a short core reset: %s, STATUS %08h", $realtime,
             aq_error[slot(id)] ? "ERROR" : "OKAY", status);
    if (aq_error[slot(id)] && status[0] === 1'b1)
      fail("a START that ended with ERROR at a short core reset started a frame");
    if (status[0] === 1'b1) begin
      @(negedge clk);
      rst_n = 1'b0;
      wait (core_reset_age >= 24);
      core_reset_rise();
      wait_core_ready(1'b0);
    end

    // START in flight at a second core reset: either ERROR and no frame, or OKAY and a frame if BUSY says so
    @(negedge hclk);
    #0.01;
    rst_n = 1'b0;
    ahb_push(1'b1, REG_CTRL, 32'h1, 3'd2, NONSEQ, 1'b1, id);
    wait (core_reset_age >= 5);
    arm_streams();
    repeat (60) @(posedge clk);
    core_reset_rise();
    ahb_read(REG_STATUS, status, OKAY, "STATUS in the first cycle after the second core reset");
    ahb_wait(id);
    ahb_check(id, EITHER, "START in flight at a core reset");
    $display("[%0t] START in flight at the core reset: %s", $realtime, aq_error[slot(id)] ? "ERROR" : "OKAY");
    if (!aq_error[slot(id)])
      accept_allowed = 1'b1;
    for (int i = 0; status[1] !== 1'b0 || i == 0; i++) begin
      ahb_read(REG_STATUS, status, OKAY, "STATUS after the second core reset");
      if (i > 40)
        fail($sformatf("STATUS.CORE_RESET still set 40 reads after rst_n rose (STATUS %08h)", status));
    end
    if (status[0] === 1'b1) begin
      if (aq_error[slot(id)])
        fail("a START that ended with ERROR started a frame");
      if (status[2] !== case_set[0])
        fail($sformatf("STATUS %08h names the wrong held set", status));
    end else begin
      accept_allowed = 1'b0;
      repeat (400) @(negedge clk);
      start_frame();
    end
    finish_frame(128);
  endtask

  // A frame of the largest height, 800 rows, abandoned by a core reset once
  // row 0 is out. Its first rows are those of top_rows2, and row 0 depends on
  // rows 0 and 1 alone, so its results are that case's. The feed stops early in
  // row 2, so no result of row 1 can be complete. A frame of top_rows1 follows.
  task automatic test_tall_abandoned();
    load_case("top_rows2");
    write_layers(case_set, 1);
    case_rows = 800;
    ahb_write(REG_CONFIG, {case_config[0][31:10], 10'd800}, OKAY, "CONFIG with 800 rows");
    ahb_write(REG_SHIFT, case_config[1], OKAY, "SHIFT write");
    arm_streams();
    feed_limit = 2 * COLS + 200;
    take_limit = COLS;
    gap_percent = 5;
    stall_percent = 5;
    start_frame();
    wait (check_index >= take_limit && feed_index >= feed_limit);
    repeat (300) @(negedge clk);
    expect_status(1, 0, case_set, -1, "STATUS in the frame of 800 rows");

    // Words stay offered from the reset on, and none may be taken before a new START
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    $display("[%0t] rst_n falls in the frame of 800 rows", $realtime);
    wait (core_reset_age >= 5);
    feed_limit = -1;
    take_limit = -1;
    wait (core_reset_age >= 24);
    expect_status(-1, 1, -1, -1, "STATUS in the core reset of the 800-row frame");
    core_reset_rise();
    wait_core_ready(1'b0);
    repeat (400) @(negedge clk);

    gap_percent = 0;
    stall_percent = 0;
    load_case("top_rows1");
    write_layers(case_set, 1);
    program_case();
    arm_streams();
    start_frame();
    finish_frame(128);
  endtask

  // Five rows, so that each tile writes row 4 into the ring slot of row 0. The
  // input is never idle, and the output stalls for long in row 1, which reads
  // row 0 for the last time, and on both sides of row ends.
  task automatic test_rows5();
    load_case("top_rows5");
    write_layers(case_set, case_passes);
    program_case();
    stall_percent = 10;
    stall_cycles = 4000;
    stall_at = '{COLS + 300, 2 * COLS - 1, 3 * COLS, 5 * COLS - 1};
    arm_streams();
    start_frame();
    finish_frame(128);
  endtask

  task automatic test_fabric_reset();
    int id;
    int id_config;
    int id_read;
    int id_shift;
    int id_status;

    load_case("top_rows1");
    write_layers(0, 1);

    // hresetn while a high half waits: the transfer is abandoned, and the word is written again
    ahb_push(1'b1, kernel_address(0, 0, 9, 0), ~case_kernel[0][9][31:0], 3'd2, NONSEQ, 1'b1, id);
    ahb_push(1'b1, kernel_address(0, 0, 9, 1), ~case_kernel[0][9][63:32], 3'd2, NONSEQ, 1'b1, id);
    wait (aq_done > id || waiting_id == id);
    if (aq_done > id)
      fail("a high-half kernel write ended with no wait state");
    hresetn = 1'b0;
    ahb_wait(id);
    repeat (4) @(negedge hclk);

    // First cycle after the release: a write, then reads
    ahb_push(1'b1, REG_CONFIG, case_config[0], 3'd2, NONSEQ, 1'b1, id_config);
    ahb_push(1'b0, REG_CONFIG, '0, 3'd2, NONSEQ, 1'b1, id_read);
    ahb_push(1'b0, REG_SHIFT, '0, 3'd2, NONSEQ, 1'b1, id_shift);
    ahb_push(1'b0, REG_STATUS, '0, 3'd2, NONSEQ, 1'b1, id_status);
    fabric_release = 1'b1;
    ahb_wait(id_status);
    ahb_check(id_config, OKAY, "CONFIG write in the first cycle after hresetn");
    ahb_check(id_read, OKAY, "CONFIG read after hresetn");
    ahb_check(id_shift, OKAY, "SHIFT read after hresetn");
    ahb_check(id_status, OKAY, "STATUS read after hresetn");
    if (aq_rdata[slot(id_read)] !== (case_config[0] & CONFIG_MASK))
      fail($sformatf("CONFIG written in the first cycle after hresetn reads %08h, expected %08h",
                     aq_rdata[slot(id_read)], case_config[0] & CONFIG_MASK));
    if (aq_rdata[slot(id_shift)] !== 32'h0)
      fail($sformatf("SHIFT reads %08h after hresetn, expected its reset value", aq_rdata[slot(id_shift)]));
    if (!status_is(aq_rdata[slot(id_status)], 0, 0, -1, 0))
      fail($sformatf("STATUS reads %08h after hresetn, expected idle with no low half held",
                     aq_rdata[slot(id_status)]));
    ahb_write(kernel_address(0, 0, 9, 1), case_kernel[0][9][63:32], ERROR,
              "high half after hresetn dropped the low half");
    write_kernel_words(0, 0, 9, 9);

    // hresetn in mid-row: the frame goes on with the configuration it captured
    program_case();
    arm_streams();
    start_frame();
    wait (feed_index >= 700);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (6) @(negedge hclk);
    ahb_push(1'b0, REG_STATUS, '0, 3'd2, NONSEQ, 1'b1, id_status);
    ahb_push(1'b0, REG_CONFIG, '0, 3'd2, NONSEQ, 1'b1, id_read);
    ahb_push(1'b0, REG_SHIFT, '0, 3'd2, NONSEQ, 1'b1, id_shift);
    fabric_release = 1'b1;
    ahb_wait(id_shift);
    ahb_check(id_status, OKAY, "STATUS in the first cycle after hresetn");
    if (!status_is(aq_rdata[slot(id_status)], 1, 0, case_set, 0))
      fail($sformatf("STATUS %08h in the first cycle after hresetn in a frame, expected BUSY and HELD_SET %0d",
                     aq_rdata[slot(id_status)], case_set));
    if (aq_rdata[slot(id_read)] !== CONFIG_RESET || aq_rdata[slot(id_shift)] !== 32'h0)
      fail($sformatf("CONFIG %08h and SHIFT %08h after hresetn, expected their reset values",
                     aq_rdata[slot(id_read)], aq_rdata[slot(id_shift)]));
    ahb_write(kernel_address(0, 0, 3, 0), 32'h0, ERROR, "low-half write to the held set after hresetn");
    ahb_write(kernel_address(1, 0, 3, 0), 32'h12345678, OKAY, "low-half write to the other set after hresetn");
    ahb_write(kernel_address(1, 0, 3, 1), 32'h9ABCDEF0, OKAY, "high-half write to the other set after hresetn");
    finish_frame(64);

    // START in flight at hresetn: the frame may or may not start, and STATUS says which from the first cycle
    program_case();
    arm_streams();
    accept_allowed = 1'b1;
    ahb_push(1'b1, REG_CTRL, 32'h1, 3'd2, NONSEQ, 1'b1, id);
    wait (aq_done > id || waiting_id == id);
    if (aq_done > id)
      fail("START ended with no wait state");
    hresetn = 1'b0;
    ahb_wait(id);
    repeat (3) @(negedge hclk);
    ahb_push(1'b0, REG_STATUS, '0, 3'd2, NONSEQ, 1'b1, id_status);
    fabric_release = 1'b1;
    ahb_wait(id_status);
    ahb_check(id_status, OKAY, "STATUS in the first cycle after hresetn");
    status = aq_rdata[slot(id_status)];
    $display("[%0t] START in flight at hresetn: STATUS %08h", $realtime, status);
    if (status[0] === 1'b1) begin
      if (status[2] !== case_set[0])
        fail($sformatf("STATUS %08h names the wrong held set", status));
      finish_frame(64);
    end else begin
      accept_allowed = 1'b0;
      for (int i = 0; i < 20; i++) begin
        expect_status(0, 0, -1, 0, "STATUS after an abandoned START");
        repeat (8) @(negedge hclk);
      end
      program_case();
      start_frame();
      finish_frame(64);
    end
  endtask

  // Another slave's ERROR holds hready low while this slave's write is on the
  // bus, and the master cancels the write. Nothing may happen.
  task automatic cancelled_write(input logic [12:0] addr, input logic [31:0] data);
    hclk_idle(1);
    master_hold = 1'b1;
    @(negedge hclk);
    other_slave_busy = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = addr;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_hwdata = data;
    @(negedge hclk);
    other_slave_busy = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    @(negedge hclk);
    if (!ahb_hreadyout || ahb_hresp)
      fail("a cancelled transfer left the slave busy");
    master_hold = 1'b0;
  endtask

  // Illegal and partial accesses, each checked for its response and for changing nothing
  task automatic test_errors();
    logic [31:0] data;
    logic [31:0] probe;
    logic [12:0] unmapped [0:5];
    logic [31:0] bad [0:5];
    logic [63:0] good;
    int id;
    int word;

    load_case("top_rows1");
    write_layers(0, 1);
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONFIG, CONFIG_RESET, "CONFIG reset value");
    expect_register(REG_SHIFT, 32'h0, "SHIFT reset value");
    expect_register(REG_CTRL, 32'h0, "CTRL reads as zero");
    expect_status(0, 0, -1, 0, "STATUS when idle");

    // Reserved bits
    ahb_write(REG_CONFIG, 32'hFFFFFFFF, OKAY, "CONFIG all ones");
    expect_register(REG_CONFIG, CONFIG_MASK, "CONFIG reserved bits");
    ahb_write(REG_SHIFT, 32'hFFFFFFFF, OKAY, "SHIFT all ones");
    expect_register(REG_SHIFT, SHIFT_MASK, "SHIFT reserved bits");
    probe = 32'h00020007;
    ahb_write(REG_CONFIG, probe, OKAY, "CONFIG probe");
    ahb_write(REG_SHIFT, 32'h0A0B0C0D, OKAY, "SHIFT probe");

    // Unmapped offsets and writes to read-only registers
    unmapped = '{13'h014, 13'h018, 13'h020, 13'h100, 13'h800, 13'hFFC};
    for (int i = 0; i < 6; i++) begin
      ahb_read(unmapped[i], data, ERROR, $sformatf("read of unmapped %03h", unmapped[i]));
      ahb_write(unmapped[i], 32'hFFFFFFFF, ERROR, $sformatf("write of unmapped %03h", unmapped[i]));
    end
    ahb_write(REG_ID, 32'h0, ERROR, "write to ID");
    ahb_write(REG_STATUS, 32'hF, ERROR, "write to STATUS");
    expect_register(REG_ID, ID_VALUE, "ID after a write");

    // Byte, halfword and misaligned register accesses
    ahb_sized(1'b1, REG_CONFIG, 32'hFFFFFFFF, 3'd0, ERROR, "byte write to CONFIG");
    ahb_sized(1'b1, REG_CONFIG, 32'hFFFFFFFF, 3'd1, ERROR, "halfword write to CONFIG");
    ahb_sized(1'b1, REG_CONFIG + 13'd2, 32'hFFFFFFFF, 3'd1, ERROR, "upper halfword write to CONFIG");
    ahb_sized(1'b1, REG_SHIFT + 13'd3, 32'hFFFFFFFF, 3'd0, ERROR, "byte write to SHIFT");
    ahb_sized(1'b1, REG_CONFIG + 13'd1, 32'hFFFFFFFF, 3'd2, ERROR, "misaligned word write to CONFIG");
    ahb_sized(1'b0, REG_CONFIG, 32'h0, 3'd0, ERROR, "byte read of CONFIG");
    ahb_sized(1'b0, REG_ID + 13'd2, 32'h0, 3'd1, ERROR, "halfword read of ID");
    ahb_sized(1'b0, REG_STATUS + 13'd2, 32'h0, 3'd2, ERROR, "misaligned read of STATUS");
    ahb_sized(1'b1, REG_CTRL, 32'h1, 3'd0, ERROR, "byte write of START");
    expect_register(REG_CONFIG, probe, "CONFIG after partial writes");
    expect_register(REG_SHIFT, 32'h0A0B0C0D, "SHIFT after partial writes");
    expect_status(0, 0, -1, 0, "STATUS after a byte write of START");

    // IDLE, BUSY at the end of an undefined-length burst, and unselected transfers
    ahb_push(1'b1, REG_CONFIG, 32'h1, 3'd2, IDLE, 1'b1, id);
    ahb_push(1'b1, REG_CTRL, 32'h1, 3'd2, IDLE, 1'b1, id);
    ahb_push(1'b1, REG_CONFIG, 32'h3, 3'd2, NONSEQ, 1'b0, id);
    ahb_push(1'b1, REG_CTRL, 32'h1, 3'd2, NONSEQ, 1'b0, id);
    ahb_push(1'b1, REG_SHIFT, 32'h0A0B0C0D, 3'd2, NONSEQ, 1'b1, id);
    ahb_push(1'b1, REG_CTRL, 32'h1, 3'd2, BUSY, 1'b1, id);
    ahb_push(1'b0, REG_ID, 32'h0, 3'd2, NONSEQ, 1'b1, id);
    ahb_push(1'b0, REG_CONFIG, 32'h0, 3'd2, BUSY, 1'b1, id);
    ahb_wait(id);
    for (int i = id - 7; i <= id; i++)
      ahb_check(i, OKAY, "IDLE, BUSY or unselected transfer");
    if (aq_rdata[slot(id - 1)] !== ID_VALUE)
      fail($sformatf("ID read %08h in a burst", aq_rdata[slot(id - 1)]));
    expect_register(REG_CONFIG, probe, "CONFIG after IDLE, BUSY and unselected writes");
    cancelled_write(REG_CONFIG, 32'h00010001);
    cancelled_write(REG_CTRL, 32'h1);
    expect_register(REG_CONFIG, probe, "CONFIG after a cancelled write");
    expect_status(0, 0, -1, 0, "STATUS after cancelled and unselected STARTs");

    // START with a configuration out of range, and CTRL with START clear
    bad = '{32'h00010000, 32'h00010321, 32'h000103FF, 32'h00000001, 32'h00050001, 32'h00070001};
    for (int i = 0; i < 6; i++) begin
      ahb_write(REG_CONFIG, bad[i], OKAY, "CONFIG write");
      ahb_write(REG_CTRL, 32'h1, ERROR, $sformatf("START with CONFIG %08h", bad[i]));
      expect_status(0, 0, -1, 0, "STATUS after a refused START");
    end
    ahb_write(REG_CONFIG, case_config[0], OKAY, "CONFIG write");
    ahb_write(REG_CTRL, 32'h0, OKAY, "CTRL with START clear");
    ahb_write(REG_CTRL, 32'hFFFFFFFE, OKAY, "CTRL with START clear");
    expect_status(0, 0, -1, 0, "STATUS after CTRL with START clear");

    // Kernel window. Every refused write carries a wrong value, which frame 2 would show.
    word = 17;
    good = case_kernel[0][word];
    ahb_read(kernel_address(0, 0, word, 0), data, ERROR, "kernel read, low half");
    ahb_read(kernel_address(0, 0, word, 1), data, ERROR, "kernel read, high half");
    ahb_sized(1'b1, kernel_address(0, 0, word, 0), ~good[31:0], 3'd0, ERROR, "byte kernel write");
    ahb_sized(1'b1, kernel_address(0, 0, word, 0) + 13'd2, ~good[31:0], 3'd1, ERROR, "halfword kernel write");
    ahb_sized(1'b1, kernel_address(0, 0, word, 1), ~good[63:32], 3'd1, ERROR, "halfword kernel write, high half");
    expect_status_low_held(1'b0, "after partial kernel writes");
    ahb_write(kernel_address(0, 0, word, 1), ~good[63:32], ERROR, "high half with no low half held");

    // A refused write leaves a held low half as it was
    ahb_write(kernel_address(0, 0, word, 0), good[31:0], OKAY, "low half");
    ahb_sized(1'b1, kernel_address(0, 0, word, 0), ~good[31:0], 3'd1, ERROR, "halfword low half over a held one");
    ahb_read(kernel_address(0, 0, word, 0), data, ERROR, "kernel read with a low half held");
    ahb_write(kernel_address(0, 0, word + 1, 1), ~good[63:32], ERROR, "high half to another word");
    ahb_write(kernel_address(1, 0, word, 1), ~good[63:32], ERROR, "high half to the other set's word");
    ahb_write(kernel_address(0, 1, word, 1), ~good[63:32], ERROR, "high half to another layer's word");
    expect_status_low_held(1'b1, "after refused high halves");
    ahb_write(kernel_address(0, 0, word, 1), good[63:32], OKAY, "high half to the held word");
    expect_status_low_held(1'b0, "after a whole word");
    ahb_write(kernel_address(0, 0, word, 1), ~good[63:32], ERROR, "second high half after a whole word");

    // A later low half replaces the held one, address included
    good = case_kernel[0][word + 2];
    ahb_write(kernel_address(0, 0, word + 2, 0), ~good[31:0], OKAY, "low half to be replaced");
    ahb_write(kernel_address(0, 0, word + 3, 0), ~good[31:0], OKAY, "low half of another word");
    ahb_write(kernel_address(0, 0, word + 2, 0), good[31:0], OKAY, "replacing low half");
    ahb_write(kernel_address(0, 0, word + 3, 1), ~good[63:32], ERROR, "high half to the replaced address");
    ahb_write(kernel_address(0, 0, word + 2, 1), good[63:32], OKAY, "high half of the replacing word");

    // Frame 1: the held set and START are refused, CONFIG, SHIFT and the other set may be written.
    // A low half written before the START is still held after it.
    program_case();
    ahb_write(kernel_address(1, 3, 9, 0), 32'h3C3C3C3C, OKAY, "low half before a START");
    arm_streams();
    start_frame();
    expect_status_low_held(1'b1, "after a START");
    ahb_write(kernel_address(1, 3, 9, 1), 32'hC3C3C3C3, OKAY, "high half of a low half held across a START");
    wait (feed_index >= 300);
    good = case_kernel[0][5];
    ahb_write(kernel_address(1, 2, 7, 0), 32'h55AA55AA, OKAY, "low half to the other set in a frame");
    ahb_write(kernel_address(0, 0, 5, 0), ~good[31:0], ERROR, "low half to the held set in a frame");
    ahb_write(kernel_address(0, 0, 5, 1), ~good[63:32], ERROR, "high half to the held set in a frame");
    expect_status_low_held(1'b1, "after refused writes to the held set");
    ahb_write(kernel_address(1, 2, 7, 1), 32'hAA55AA55, OKAY, "high half to the other set in a frame");
    ahb_write(kernel_address(0, 0, 5, 0), ~good[31:0], ERROR, "low half to the held set in a frame");
    ahb_write(REG_CTRL, 32'h1, ERROR, "START while busy");
    ahb_write(REG_CONFIG, 32'h00010002, OKAY, "CONFIG write in a frame");
    ahb_write(REG_SHIFT, 32'h1F1F1F1F, OKAY, "SHIFT write in a frame");
    expect_status(1, 0, 0, 0, "STATUS in a frame on set 0");
    finish_frame(64);

    // Frame 2: the same case again shows that the store holds exactly the legal
    // writes. Its START follows the last kernel word back to back, so it meets
    // the acknowledge of that word's handshake still high.
    program_case();
    arm_streams();
    accept_allowed = 1'b1;
    ahb_push(1'b1, kernel_address(0, 0, 53, 0), case_kernel[0][53][31:0], 3'd2, NONSEQ, 1'b1, id);
    ahb_push(1'b1, kernel_address(0, 0, 53, 1), case_kernel[0][53][63:32], 3'd2, NONSEQ, 1'b1, id);
    ahb_push(1'b1, REG_CTRL, 32'h1, 3'd2, NONSEQ, 1'b1, id);
    ahb_wait(id);
    for (int i = id - 2; i <= id; i++)
      ahb_check(i, OKAY, "kernel word and START back to back");
    check_started();
    finish_frame(64);
  endtask

  // ---------------------------------------------------------------------------
  // Run control

  longint unsigned watchdog_cycles = 400000;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (rng == 0)
      rng = 1;
    case (test_name)
      "workload": watchdog_cycles = 200000;
      "switch": watchdog_cycles = 300000;
      "rows2": watchdog_cycles = 100000;
      "passes4": watchdog_cycles = 160000;
      default: watchdog_cycles = 200000;
    endcase
  end

  initial begin
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: no end after %0d cycles (%0d of %0d cost words taken, %0d of %0d results)",
                   watchdog_cycles, feed_index, frame_total, check_index, frame_total));
  end

  initial begin
    repeat (8) @(negedge hclk);
    fabric_release = 1'b1;
    core_reset_rise();
    repeat (4) @(negedge hclk);
    wait_core_ready(1'b0);

    case (test_name)
      "workload": test_workload();
      "switch": test_switch();
      "rows2": run_case("top_rows2", 128);
      "passes4": run_case("top_passes4", 128);
      "rows5": test_rows5();
      "core_reset": begin
        test_core_reset();
        test_tall_abandoned();
      end
      "fabric_reset": test_fabric_reset();
      "errors": test_errors();
      "start_sweep": test_start_sweep();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    hclk_idle(4);
    $display("[%0t] %s: %0d cycles", $realtime, test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
