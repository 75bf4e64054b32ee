// Claim for mutant 28 of the top: a word for tiles 0 and 1 alone never meets a
// full or stalled east stage, so a copy of the bus with the mutant's in_onward
// gives the tiles the same words in the same cycles
module west_onward_stuck_claim (
  input logic         clk,
  input logic         core_reset,
  input logic         scan_en,
  input logic         pass_open,
  input logic [3:0]   tile_rst_n,
  input logic [3:0]   pix_valid,
  input logic [263:0] pix_data [4],
  input logic [3:0]   pix_ready,
  input logic [3:0]   fork_ready,
  input logic         west_valid,
  input logic         west_ready,
  input logic [267:0] west_data,
  input logic         east_valid,
  input logic         east_ready
);

  // Positions in a row of the pixel bus: 0 is the zero before column 0, 1 to
  // 1280 the cost words, 1281 the zero after column 1279. Words 640 to 1281
  // go east, tile 2 takes 640 to 961 and tile 3 takes 960 to 1281.
  localparam logic [10:0] LAST = 11'd1281;
  localparam logic [10:0] EAST_FIRST = 11'd640;

  function automatic logic [10:0] next(input logic [10:0] position);
    return (position == LAST) ? '0 : position + 11'd1;
  endfunction

  function automatic logic [10:0] east_next(input logic [10:0] position);
    return (position == LAST) ? EAST_FIRST : position + 11'd1;
  endfunction

  function automatic logic [1:0] strip_of(input logic [10:0] position);
    if (position <= 11'd320)
      return 2'd0;
    else if (position <= 11'd640)
      return 2'd1;
    else if (position <= 11'd960)
      return 2'd2;
    return 2'd3;
  endfunction

  // Strip-edge flags and strip of a cost word, as the cost port labels it
  function automatic logic [3:0] label(input logic [10:0] position);
    logic [1:0]  strip;
    logic [10:0] column;
    strip = strip_of(position);
    column = position - 11'd1 - 11'd320 * 11'(strip);
    return {column == 11'd319, column == 11'd0, strip};
  endfunction

  // Tile mask the distributor gives the word
  function automatic logic [3:0] mask(input logic [10:0] position);
    logic [3:0] flags;
    logic [3:0] own;
    if (position == '0)
      return 4'b0001;
    if (position == LAST)
      return 4'b1000;
    flags = label(position);
    own = 4'b0001 << flags[1:0];
    return own | (flags[2] ? own >> 1 : '0) | (flags[3] ? own << 1 : '0);
  endfunction

  function automatic logic [10:0] cost_back(input logic [10:0] position, input logic [1:0] count);
    return (position > 11'(count)) ? position - 11'(count) : position + 11'd1280 - 11'(count);
  endfunction

  logic        reset_seen = 1'b0;
  logic        settled;
  logic [10:0] emitted;
  logic [10:0] west_position;
  logic [10:0] east_position;
  logic [8:0]  taken [2:3];

  // Ghost counters: the next word the distributor makes, the word at the west
  // fork and the word leaving the east stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
      emitted <= '0;
      west_position <= '0;
      east_position <= EAST_FIRST;
    end else begin
      if (u_distributor.u_stage.take)
        emitted <= next(emitted);
      if (west_valid & west_ready)
        west_position <= next(west_position);
      if (east_valid & east_ready)
        east_position <= east_next(east_position);
    end
  end

  // Pixels of the row taken by tiles 2 and 3, as in the tile's own claim
  for (genvar k = 2; k < 4; k++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!tile_rst_n[k])
        taken[k] <= '0;
      else if (pix_valid[k] & pix_ready[k])
        taken[k] <= (taken[k] == 9'd321) ? '0 : taken[k] + 9'd1;
    end

    // Proved at the tile level by row_ready_held
    always_comb begin
      if (pix_valid[k] && taken[k] != 9'd0 && taken[k] != 9'd321)
        assume (pix_ready[k]);
    end
  end

  // Functional mode, and a pass opens on an empty bus
  always_comb begin
    assume (!scan_en);
    if (pass_open)
      assume (!u_cost_input.open && !u_cost_input.main_valid &&
              !u_distributor.tail_pending && !u_distributor.lead_done &&
              !u_distributor.u_stage.main_valid && !u_west_stage.main_valid &&
              !u_east_stage.main_valid && pix_valid[3:2] == 2'b00);
  end

  assign settled = reset_seen && !core_reset && tile_rst_n == 4'b1111;

  // The bus of the mutant, fed the same words and tile readies
  logic               stuck_west_ready;
  logic               stuck_onward_valid;
  logic               stuck_onward_ready;
  logic               stuck_east_valid;
  logic [265:0]       stuck_east_data;
  logic               stuck_east_ready;
  logic               stuck_east_unused;
  logic [3:0]         stuck_fork_valid;
  logic [3:0]         stuck_fork_ready;
  logic [3:0]         stuck_pix_valid;
  logic [263:0]       stuck_pix_data [4];

  cva_pixel_fork u_west_fork_stuck (
    .in_valid     (west_valid),
    .in_local     (west_data[265:264]),
    .in_onward    (1'b1),
    .in_ready     (stuck_west_ready),
    .onward_valid (stuck_onward_valid),
    .onward_ready (stuck_onward_ready),
    .tile_a_valid (stuck_fork_valid[0]),
    .tile_a_ready (stuck_fork_ready[0]),
    .tile_b_valid (stuck_fork_valid[1]),
    .tile_b_ready (stuck_fork_ready[1])
  );

  cva_pipe_stage #(
    .WIDTH (266)
  ) u_east_stage_stuck (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (stuck_onward_valid),
    .in_data   ({west_data[267:266], west_data[263:0]}),
    .in_ready  (stuck_onward_ready),
    .out_valid (stuck_east_valid),
    .out_data  (stuck_east_data),
    .out_ready (stuck_east_ready)
  );

  cva_pixel_fork u_east_fork_stuck (
    .in_valid     (stuck_east_valid),
    .in_local     (stuck_east_data[265:264]),
    .in_onward    (1'b0),
    .in_ready     (stuck_east_ready),
    .onward_valid (stuck_east_unused),
    .onward_ready (1'b1),
    .tile_a_valid (stuck_fork_valid[2]),
    .tile_a_ready (stuck_fork_ready[2]),
    .tile_b_valid (stuck_fork_valid[3]),
    .tile_b_ready (stuck_fork_ready[3])
  );

  for (genvar k = 0; k < 4; k++) begin : g_stuck
    cva_pipe_stage #(
      .WIDTH (264)
    ) u_pixel_stage (
      .clk       (clk),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .in_valid  (stuck_fork_valid[k]),
      .in_data   ((k < 2) ? west_data[263:0] : stuck_east_data[263:0]),
      .in_ready  (stuck_fork_ready[k]),
      .out_valid (stuck_pix_valid[k]),
      .out_data  (stuck_pix_data[k]),
      .out_ready (pix_ready[k])
    );
  end

  // Positions held in each stage
  logic [10:0] cost_next;
  logic [10:0] cost_head;
  logic [1:0]  cost_count;
  logic [10:0] pending;
  logic [1:0]  spread_count;
  logic [1:0]  west_count;
  logic [1:0]  east_count;
  logic [10:0] spread_head;
  logic [10:0] east_entry;
  logic [1:0]  stage_count [2:3];
  logic [8:0]  sent [2:3];
  logic [9:0]  held [2:3];

  assign cost_next = 11'd1 + 11'd320 * 11'(u_cost_input.strip) + 11'(u_cost_input.column);
  assign cost_count = 2'(u_cost_input.main_valid) + 2'(u_cost_input.skid_valid);
  assign cost_head = cost_back(cost_next, cost_count);
  assign pending = u_cost_input.main_valid ? cost_head : cost_next;
  assign spread_count = 2'(u_distributor.u_stage.main_valid) + 2'(u_distributor.u_stage.skid_valid);
  assign west_count = 2'(u_west_stage.main_valid) + 2'(u_west_stage.skid_valid);
  assign east_count = 2'(u_east_stage.main_valid) + 2'(u_east_stage.skid_valid);
  assign spread_head = (11'(west_position) + 11'(west_count)) % 11'd1282;
  assign east_entry = (west_position < EAST_FIRST) ? EAST_FIRST : west_position;
  assign sent[2] = (east_position <= 11'd961) ? 9'(east_position - EAST_FIRST) : '0;
  assign sent[3] = (east_position >= 11'd960) ? 9'(east_position - 11'd960) : '0;
  assign stage_count[2] = 2'(u_pixel_stage2.main_valid) + 2'(u_pixel_stage2.skid_valid);
  assign stage_count[3] = 2'(u_pixel_stage3.main_valid) + 2'(u_pixel_stage3.skid_valid);
  assign held[2] = 10'(taken[2]) + 10'(stage_count[2]);
  assign held[3] = 10'(taken[3]) + 10'(stage_count[3]);

  always_comb begin
    if (reset_seen && !core_reset) begin
      // The claim. The west stage reads west_ready only while it offers a word.
      assert (stuck_pix_valid == pix_valid && (!west_valid || stuck_west_ready == west_ready));
      for (int k = 0; k < 4; k++)
        if (pix_valid[k])
          assert (stuck_pix_data[k] == pix_data[k]);

      // What makes it hold: a word for tiles 0 and 1 alone finds the east stage free
      if (west_valid && west_data[267:266] == 2'b00)
        assert (u_east_stage.ready_q && (!east_valid || east_ready));
    end

    if (settled) begin
      // The mutant's east stage holds the same words, and at most one more
      // for no east tile in its main entry
      assert (u_east_stage_stuck.skid_valid == u_east_stage.skid_valid &&
              u_east_stage_stuck.ready_q == u_east_stage.ready_q);
      if (u_east_stage.skid_valid)
        assert (u_east_stage_stuck.skid_data == u_east_stage.skid_data);
      if (u_east_stage.main_valid)
        assert (u_east_stage_stuck.main_valid && u_east_stage_stuck.main_data == u_east_stage.main_data);
      else if (u_east_stage_stuck.main_valid)
        assert (u_east_stage_stuck.main_data[265:264] == 2'b00);

      // The mutant's pixel stages hold the same words
      assert (stuck_fork_ready == fork_ready);
      for (int k = 0; k < 4; k++)
        if (stuck_pix_valid[k])
          assert (stuck_pix_data[k] == pix_data[k]);
      assert (g_stuck[0].u_pixel_stage.skid_valid == u_pixel_stage0.skid_valid);
      assert (g_stuck[1].u_pixel_stage.skid_valid == u_pixel_stage1.skid_valid);
      assert (g_stuck[2].u_pixel_stage.skid_valid == u_pixel_stage2.skid_valid);
      assert (g_stuck[3].u_pixel_stage.skid_valid == u_pixel_stage3.skid_valid);
      if (u_pixel_stage0.skid_valid)
        assert (g_stuck[0].u_pixel_stage.skid_data == u_pixel_stage0.skid_data);
      if (u_pixel_stage1.skid_valid)
        assert (g_stuck[1].u_pixel_stage.skid_data == u_pixel_stage1.skid_data);
      if (u_pixel_stage2.skid_valid)
        assert (g_stuck[2].u_pixel_stage.skid_data == u_pixel_stage2.skid_data);
      if (u_pixel_stage3.skid_valid)
        assert (g_stuck[3].u_pixel_stage.skid_data == u_pixel_stage3.skid_data);

      // Cost port
      assert (u_cost_input.column <= 9'd319);
      assert (u_cost_input.main_valid || !u_cost_input.skid_valid);
      if (!u_cost_input.open)
        assert (!u_cost_input.cost_ready && u_cost_input.column == '0 && u_cost_input.strip == '0);
      if (u_cost_input.main_valid)
        assert (u_cost_input.main_data[267:264] == label(cost_head));
      if (u_cost_input.skid_valid)
        assert (u_cost_input.skid_data[267:264] == label(cost_back(cost_next, 2'd1)));

      // Distributor
      assert (emitted <= LAST);
      assert (!(u_distributor.tail_pending && u_distributor.lead_done));
      if (u_distributor.tail_pending)
        assert (emitted == LAST && (!u_cost_input.main_valid || cost_head == 11'd1));
      else if (u_distributor.lead_done)
        assert (emitted == 11'd1 && u_cost_input.main_valid && cost_head == 11'd1);
      else
        assert (emitted == ((pending == 11'd1) ? '0 : pending));

      // West of the fork
      assert (west_position <= LAST);
      assert ((11'(spread_head) + 11'(spread_count)) % 11'd1282 == emitted);
      if (u_distributor.u_stage.main_valid)
        assert (u_distributor.u_stage.main_data[267:264] == mask(spread_head));
      if (u_distributor.u_stage.skid_valid)
        assert (u_distributor.u_stage.skid_data[267:264] == mask(next(spread_head)));
      if (u_west_stage.main_valid)
        assert (u_west_stage.main_data[267:264] == mask(west_position));
      if (u_west_stage.skid_valid)
        assert (u_west_stage.skid_data[267:264] == mask(next(west_position)));

      // East stage
      assert (east_position >= EAST_FIRST && east_position <= LAST);
      if (east_count == 2'd0)
        assert (east_position == east_entry);
      else if (east_count == 2'd1)
        assert (east_next(east_position) == east_entry);
      else
        assert (east_next(east_next(east_position)) == east_entry);
      if (u_east_stage.main_valid)
        assert (u_east_stage.main_data[265:264] == mask(east_position)[3:2]);
      if (u_east_stage.skid_valid)
        assert (u_east_stage.skid_data[265:264] == mask(east_next(east_position))[3:2] &&
                (east_position == 11'd641 || east_position == 11'd642 ||
                 east_position == 11'd961 || east_position == 11'd962));

      // Tiles 2 and 3
      for (int k = 2; k < 4; k++) begin
        assert (taken[k] <= 9'd321);
        assert ((held[k] >= 10'd322 ? 9'(held[k] - 10'd322) : 9'(held[k])) == sent[k]);
      end

      // A pixel stage fills only behind a word that its tile refuses
      if (u_pixel_stage2.skid_valid)
        assert (taken[2] == 9'd0 || taken[2] == 9'd321);
      if (u_pixel_stage3.skid_valid)
        assert (taken[3] == 9'd0 || taken[3] == 9'd321);

      // Skid entries
      assert (u_distributor.u_stage.ready_q == !u_distributor.u_stage.skid_valid);
      assert (u_west_stage.ready_q == !u_west_stage.skid_valid);
      assert (u_east_stage.ready_q == !u_east_stage.skid_valid);
      assert (u_distributor.u_stage.main_valid || !u_distributor.u_stage.skid_valid);
      assert (u_west_stage.main_valid || !u_west_stage.skid_valid);
      assert (u_east_stage.main_valid || !u_east_stage.skid_valid);
      assert (u_pixel_stage0.ready_q == !u_pixel_stage0.skid_valid);
      assert (u_pixel_stage1.ready_q == !u_pixel_stage1.skid_valid);
      assert (u_pixel_stage2.ready_q == !u_pixel_stage2.skid_valid);
      assert (u_pixel_stage3.ready_q == !u_pixel_stage3.skid_valid);
      assert (u_pixel_stage0.main_valid || !u_pixel_stage0.skid_valid);
      assert (u_pixel_stage1.main_valid || !u_pixel_stage1.skid_valid);
      assert (u_pixel_stage2.main_valid || !u_pixel_stage2.skid_valid);
      assert (u_pixel_stage3.main_valid || !u_pixel_stage3.skid_valid);
    end
  end

endmodule

bind cva_top west_onward_stuck_claim u_claim (
  .clk        (clk),
  .core_reset (core_reset),
  .scan_en    (scan_en),
  .pass_open  (pass_open),
  .tile_rst_n (tile_rst_n),
  .pix_valid  (pix_valid),
  .pix_data   (pix_data),
  .pix_ready  (pix_ready),
  .fork_ready (fork_ready),
  .west_valid (west_valid),
  .west_ready (west_ready),
  .west_data  (west_data),
  .east_valid (east_valid),
  .east_ready (east_ready)
);
