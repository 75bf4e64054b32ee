// Testbench of the top's pixel bus from the west stage to the four tile ports,
// with tiles that refuse words at random and for long
module cva_pixel_bus_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COST_W = 264;
  localparam int STRIPS = 4;
  localparam int ROW_WORDS = 1282;
  localparam int ROWS = 6;

  logic clk = 1'b0;
  logic reset = 1'b1;

  // Bus as the top wires it
  logic                     spread_valid = 1'b0;
  logic [STRIPS+COST_W-1:0] spread_data = '0;
  logic                     spread_ready;
  logic                     west_valid;
  logic [STRIPS+COST_W-1:0] west_data;
  logic                     west_ready;
  logic                     onward_valid;
  logic                     onward_ready;
  logic                     east_valid;
  logic [COST_W+1:0]        east_data;
  logic                     east_ready;
  logic                     east_onward_unused;
  logic [STRIPS-1:0]        fork_valid;
  logic [STRIPS-1:0]        fork_ready;
  logic [STRIPS-1:0]        pix_valid;
  logic [COST_W-1:0]        pix_data [STRIPS];
  logic [STRIPS-1:0]        pix_ready = '0;

  cva_pipe_stage #(
    .WIDTH (STRIPS + COST_W)
  ) u_west_stage (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .in_valid  (spread_valid),
    .in_data   (spread_data),
    .in_ready  (spread_ready),
    .out_valid (west_valid),
    .out_data  (west_data),
    .out_ready (west_ready)
  );

  cva_pixel_fork u_west_fork (
    .in_valid     (west_valid),
    .in_local     (west_data[COST_W+1:COST_W]),
    .in_onward    (west_data[COST_W+2] | west_data[COST_W+3]),
    .in_ready     (west_ready),
    .onward_valid (onward_valid),
    .onward_ready (onward_ready),
    .tile_a_valid (fork_valid[0]),
    .tile_a_ready (fork_ready[0]),
    .tile_b_valid (fork_valid[1]),
    .tile_b_ready (fork_ready[1])
  );

  cva_pipe_stage #(
    .WIDTH (COST_W + 2)
  ) u_east_stage (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .in_valid  (onward_valid),
    .in_data   ({west_data[COST_W+3:COST_W+2], west_data[COST_W-1:0]}),
    .in_ready  (onward_ready),
    .out_valid (east_valid),
    .out_data  (east_data),
    .out_ready (east_ready)
  );

  cva_pixel_fork u_east_fork (
    .in_valid     (east_valid),
    .in_local     (east_data[COST_W+1:COST_W]),
    .in_onward    (1'b0),
    .in_ready     (east_ready),
    .onward_valid (east_onward_unused),
    .onward_ready (1'b1),
    .tile_a_valid (fork_valid[2]),
    .tile_a_ready (fork_ready[2]),
    .tile_b_valid (fork_valid[3]),
    .tile_b_ready (fork_ready[3])
  );

  for (genvar k = 0; k < STRIPS; k++) begin : g_tile
    cva_pipe_stage #(
      .WIDTH (COST_W)
    ) u_pixel_stage (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (1'b0),
      .in_valid  (fork_valid[k]),
      .in_data   ((k < 2) ? west_data[COST_W-1:0] : east_data[COST_W-1:0]),
      .in_ready  (fork_ready[k]),
      .out_valid (pix_valid[k]),
      .out_data  (pix_data[k]),
      .out_ready (pix_ready[k])
    );
  end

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

  // Tile mask of bus position p, as the distributor gives it: 0 is the zero
  // before column 0, 1 to 1280 the cost words, 1281 the zero after column 1279
  function automatic logic [STRIPS-1:0] mask_of(input int position);
    int strip;
    int column;
    logic [STRIPS-1:0] own;
    if (position == 0)
      return 4'b0001;
    if (position == ROW_WORDS - 1)
      return 4'b1000;
    strip = (position - 1) / 320;
    column = (position - 1) % 320;
    own = 4'b0001 << strip;
    return own | ((column == 0) ? own >> 1 : '0) | ((column == 319) ? own << 1 : '0);
  endfunction

  // Word of a position: its row and position, and random bits
  function automatic logic [COST_W-1:0] word_of(input int row, input int position);
    return {16'(row), 16'(position), 232'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom})};
  endfunction

  // Source: every row in bus order, with gaps. Words change at the falling
  // edge, and spread_ready, a flop, is read there for the next rising edge.
  int gap_percent = 0;
  int sent = 0;
  logic [COST_W-1:0] expected [STRIPS][$];

  task automatic send_rows();
    for (int row = 0; row < ROWS; row++) begin
      for (int position = 0; position < ROW_WORDS; position++) begin
        logic [COST_W-1:0] word;
        logic [STRIPS-1:0] mask;
        logic taken_now;
        word = word_of(row, position);
        mask = mask_of(position);
        while (random_below(100) < gap_percent) begin
          spread_valid = 1'b0;
          @(negedge clk);
        end
        spread_valid = 1'b1;
        spread_data = {mask, word};
        do begin
          taken_now = spread_ready;
          @(negedge clk);
        end while (!taken_now);
        for (int k = 0; k < STRIPS; k++)
          if (mask[k])
            expected[k].push_back(word);
        sent++;
      end
    end
    spread_valid = 1'b0;
  endtask

  // Tiles: each refuses at random, sometimes for long runs, and checks that
  // an offered word is held until taken and comes in bus order exactly once
  int refuse_percent = 0;
  int long_percent = 0;
  int taken [STRIPS] = '{default: 0};
  int refuse_left [STRIPS] = '{default: 0};
  logic [STRIPS-1:0] offered = '0;
  logic [COST_W-1:0] offered_data [STRIPS];

  always @(posedge clk) begin
    if (!reset) begin
      for (int k = 0; k < STRIPS; k++) begin
        if (offered[k] && (pix_valid[k] !== 1'b1 || pix_data[k] !== offered_data[k]))
          fail($sformatf("tile %0d: word %0d withdrawn or changed before it was taken", k, taken[k]));
        if (pix_valid[k] && pix_ready[k]) begin
          if (expected[k].size() == 0)
            fail($sformatf("tile %0d: word %0d was never sent (row %0d, position %0d)", k, taken[k],
                           pix_data[k][263:248], pix_data[k][247:232]));
          else if (pix_data[k] !== expected[k][0])
            fail($sformatf("tile %0d: word %0d is row %0d position %0d, expected row %0d position %0d", k,
                           taken[k], pix_data[k][263:248], pix_data[k][247:232],
                           expected[k][0][263:248], expected[k][0][247:232]));
          void'(expected[k].pop_front());
          taken[k] <= taken[k] + 1;
        end
        offered[k] <= pix_valid[k] & ~pix_ready[k];
        offered_data[k] <= pix_data[k];

        if (refuse_left[k] != 0) begin
          refuse_left[k] <= refuse_left[k] - 1;
          pix_ready[k] <= 1'b0;
        end else if (random_below(100) < long_percent) begin
          refuse_left[k] <= 20 + random_below(200);
          pix_ready[k] <= 1'b0;
        end else begin
          pix_ready[k] <= random_below(100) >= refuse_percent;
        end
      end
    end
  end

  // The bus must drain once the source is done
  task automatic drain();
    int waited = 0;
    while (waited < 2000 && (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() != 0)) begin
      @(posedge clk);
      waited++;
    end
    for (int k = 0; k < STRIPS; k++)
      if (expected[k].size() != 0)
        fail($sformatf("tile %0d: %0d words sent but never taken", k, expected[k].size()));
    repeat (4)
      @(posedge clk);
    if (pix_valid !== '0)
      fail("a tile is offered a word after the last one");
    $display("[%0t] %0d words sent, tiles took %0d %0d %0d %0d", $realtime, sent, taken[0], taken[1],
             taken[2], taken[3]);
  endtask

  // With every tile ready the bus must move one word a cycle
  task automatic test_open();
    int start;
    start = cycle;
    send_rows();
    drain();
    if (cycle - start > ROWS * ROW_WORDS + 20)
      fail($sformatf("%0d cycles for %0d words with every tile ready", cycle - start, ROWS * ROW_WORDS));
  endtask

  initial begin
    wait (cycle >= 400000);
    fail($sformatf("watchdog: %0d words sent, tiles took %0d %0d %0d %0d", sent, taken[0], taken[1], taken[2],
                   taken[3]));
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h6A09E667 ^ (seed * 32'h9E3779B9);
    if (rng == 0)
      rng = 1;
    void'($urandom(seed));

    repeat (4) @(posedge clk);
    #(period_ns * 0.2);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    case (test_name)
      "open": begin
        pix_ready = '1;
        test_open();
      end
      "stalls": begin
        gap_percent = 10;
        refuse_percent = 30;
        long_percent = 1;
        send_rows();
        drain();
      end
      "long_stalls": begin
        refuse_percent = 5;
        long_percent = 3;
        send_rows();
        drain();
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
