// Claim for the assumption of read_layer_follows: pass_end_taken stays low in
// the cycle of a tile start and the 64 cycles after it, and in the 64 cycles
// after a core reset. It rises only when every tile has given the H x 320
// results of its pass, which pass_opens_empty assumes.
module pass_end_late_claim (
  input logic       clk,
  input logic       core_reset,
  input logic       scan_en,
  input logic       start,
  input logic [9:0] start_rows,
  input logic       tile_start,
  input logic       pass_end_taken,
  input logic [3:0] tile_rst_n,
  input logic [3:0] tile_ctl_start,
  input logic [9:0] tile_ctl_rows [4],
  input logic [3:0] tile_ctl_busy,
  input logic [3:0] res_valid,
  input logic [3:0] res_ready
);

  // Frame sequencer state codes
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARM = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  logic        reset_seen = 1'b0;
  logic        settled;
  logic [6:0]  quiet;
  logic        finished;
  logic        start_sent;
  logic [1:0]  warm;
  logic [1:0]  reset_history;

  // Cycles since the last tile start or core reset, and whether the merge has
  // given the pass's last word since the last tile start
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
      quiet <= '0;
      finished <= 1'b1;
      start_sent <= 1'b0;
      warm <= '0;
    end else begin
      start_sent <= tile_start;
      if (warm != 2'd3)
        warm <= warm + 2'd1;
      if (tile_start)
        quiet <= '0;
      else if (quiet != 7'd127)
        quiet <= quiet + 7'd1;
      if (tile_start)
        finished <= 1'b0;
      else if (u_merge.step & u_merge.pass_end)
        finished <= 1'b1;
    end
  end

  // Results given by each tile, counted as in the tile's own claim
  logic [18:0] given [4];
  logic [9:0]  rows [4];
  logic [1:0]  recent_start [4];
  logic [3:0]  busy_before;

  for (genvar k = 0; k < 4; k++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!tile_rst_n[k]) begin
        given[k] <= '0;
        rows[k] <= '0;
        recent_start[k] <= '0;
        busy_before[k] <= 1'b0;
      end else begin
        if (tile_ctl_start[k]) begin
          given[k] <= '0;
          rows[k] <= tile_ctl_rows[k];
        end else if (res_valid[k] & res_ready[k]) begin
          given[k] <= given[k] + 19'd1;
        end
        recent_start[k] <= {recent_start[k][0], tile_ctl_start[k]};
        busy_before[k] <= tile_ctl_busy[k];
      end
    end

    // Proved at the tile level by pass_results_counted
    always_comb begin
      if (res_valid[k])
        assume (given[k] < 19'(rows[k]) * 19'd320);
      if (tile_ctl_busy[k] && !busy_before[k])
        assume (recent_start[k][1]);
    end
  end

  // Functional mode, a core reset of two cycles at least, as rst_n must be
  // low for two, and the fabric starts a frame only with 1 to 800 rows
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], core_reset};
  end

  always_comb begin
    assume (!scan_en);
    if (!core_reset && reset_history[0])
      assume (reset_history[1]);
    if (start)
      assume (start_rows != '0 && start_rows <= 10'd800);
  end

  // The tiles leave reset a cycle after the core, and their busy flags reach
  // the frame sequencer a cycle later still
  assign settled = reset_seen && !core_reset && warm == 2'd3;

  // Results in each step between the tiles and the out_ register
  function automatic logic [1:0] held(input logic main_valid, input logic skid_valid);
    return 2'(main_valid) + 2'(skid_valid);
  endfunction

  logic [20:0] columns_merged;
  logic [20:0] west_merged;
  logic [20:0] pair_given;
  logic [20:0] spine_held;
  logic [1:0]  stage_held [4];
  logic [2:0]  queue_held;
  logic [3:0]  flags;
  logic [3:0]  queue_valid;
  logic [3:0]  queue_flags;
  logic [1:0]  queue_last;
  logic        path_empty;

  assign columns_merged = 21'(u_merge.row) * 21'd320 + 21'(u_merge.column);
  assign west_merged = 21'd2 * columns_merged + ((u_merge.turn >= 2'd2) ? 21'd2 : 21'(u_merge.turn));
  assign spine_held = 21'(held(u_west_result.main_valid, u_west_result.skid_valid)) +
                      21'(held(u_spine_result.main_valid, u_spine_result.skid_valid)) +
                      21'(held(u_east_result.main_valid, u_east_result.skid_valid));
  assign pair_given = west_merged + spine_held;
  assign stage_held[0] = held(u_result_stage0.main_valid, u_result_stage0.skid_valid);
  assign stage_held[1] = held(u_result_stage1.main_valid, u_result_stage1.skid_valid);
  assign stage_held[2] = held(u_result_stage2.main_valid, u_result_stage2.skid_valid);
  assign stage_held[3] = held(u_result_stage3.main_valid, u_result_stage3.skid_valid);
  assign queue_held = u_output.count;
  assign queue_last = u_output.write_pointer - 2'd1;
  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic [1:0] distance;
    assign distance = 2'(i) - u_output.read_pointer;
    assign queue_valid[i] = {1'b0, distance} < queue_held;
  end

  // Pass-end flags of the merge stage, the queue and the out_ register
  assign queue_flags = {u_output.g_entry[3].stored[267], u_output.g_entry[2].stored[267],
                        u_output.g_entry[1].stored[267], u_output.g_entry[0].stored[267]};
  assign flags = {u_merge.u_stage.skid_valid & u_merge.u_stage.skid_data[267],
                  u_merge.u_stage.main_valid & u_merge.u_stage.main_data[267],
                  |(queue_valid & queue_flags),
                  u_output.out_valid & u_output.out_data[279]};
  assign path_empty = spine_held == '0 && stage_held[0] == '0 && stage_held[1] == '0 &&
                      stage_held[2] == '0 && stage_held[3] == '0;

  always_comb begin
    // The claim
    if (reset_seen && pass_end_taken)
      assert (!tile_start && quiet >= 7'd64);
    if (reset_seen && !core_reset && pass_end_taken)
      for (int k = 0; k < 4; k++)
        assert (given[k] == 19'(rows[k]) * 19'd320);

    // Leaving a core reset
    if (reset_seen && !core_reset && !settled) begin
      assert (u_frame_control.state != RUN && finished && !tile_start && !start_sent);
      assert (flags == '0 && path_empty && !pass_end_taken && queue_held == '0 && !u_output.out_valid);
      assert (u_merge.row == '0 && u_merge.column == '0 && u_merge.turn == '0 && !u_west_merge.turn);
      assert (!u_merge.u_stage.main_valid && !u_merge.u_stage.skid_valid);
      assert (tile_ctl_start == '0);
      for (int k = 0; k < 4; k++)
        if (warm != '0)
          assert (given[k] == '0 && rows[k] == '0 && recent_start[k] == '0);
      if (warm == 2'd2)
        assert (tile_ctl_busy == '0 && busy_before == '0 && u_frame_control.tiles_busy == '0);
    end

    if (settled) begin
      // Frame sequencer
      assert (u_frame_control.state != 2'd3);
      if (u_frame_control.state != IDLE)
        assert (u_frame_control.rows != '0 && u_frame_control.rows <= 10'd800);
      if (u_frame_control.state != RUN)
        assert (finished && !tile_start && !pass_end_taken && flags == '0 && path_empty);
      if (u_frame_control.state == RUN && !tile_start && quiet < 7'd127)
        assert (!finished && 21'(quiet) >= 21'd4 * columns_merged + 21'(u_merge.turn) && u_merge.row == '0);
      if (tile_start)
        assert (u_frame_control.state == RUN);
      if (start_sent)
        assert (u_frame_control.state == RUN && quiet == '0 && !finished);

      // Tile starts, as the tiles expect them
      for (int k = 0; k < 4; k++) begin
        if (tile_ctl_start[k])
          assert (!tile_ctl_busy[k] && recent_start[k] == 2'b00 && tile_ctl_rows[k] != '0);
        assert (u_frame_control.tiles_busy[k] == busy_before[k]);
        assert (tile_ctl_start[k] == start_sent);
        if (u_frame_control.state != RUN)
          assert (recent_start[k] == 2'b00);
        if ((u_frame_control.state == RUN && quiet <= 7'd1) || tile_start)
          assert (!tile_ctl_busy[k]);
        if (u_frame_control.state == RUN && !tile_start)
          assert (tile_ctl_rows[k] == u_frame_control.rows);
        if (!finished)
          assert (rows[k] == u_frame_control.rows || tile_ctl_start[k]);
      end

      // Results counted from the tiles to the merge
      assert (u_merge.column <= 9'd319);
      for (int k = 0; k < 4; k++)
        assert (given[k] <= 19'(rows[k]) * 19'd320);
      if (finished) begin
        assert (u_merge.row == '0 && u_merge.column == '0 && u_merge.turn == '0 && !u_west_merge.turn);
        assert (path_empty);
        for (int k = 0; k < 4; k++)
          assert (given[k] == 19'(rows[k]) * 19'd320);
      end else begin
        assert (u_merge.row < u_frame_control.rows);
        assert (u_west_merge.turn == pair_given[0]);
        for (int k = 0; k < 4; k++) begin
          if (!tile_ctl_start[k]) begin
            if (k >= 2)
              assert (21'(given[k]) == columns_merged + 21'(u_merge.turn > 2'(k)) + 21'(stage_held[k]));
            else if (k == 0)
              assert (21'(given[k]) == (pair_given + 21'd1) / 21'd2 + 21'(stage_held[k]));
            else
              assert (21'(given[k]) == pair_given / 21'd2 + 21'(stage_held[k]));
          end else begin
            assert (columns_merged == '0 && u_merge.turn == '0 && path_empty);
          end
        end
      end

      // The pass's last word is the last one merged, and leaves once
      assert (queue_held <= 3'd4 && u_output.write_pointer == u_output.read_pointer + 2'(queue_held) &&
              u_output.in_ready == (queue_held != 3'd4));
      if (!finished)
        assert (flags == '0 && !pass_end_taken);
      else if (u_merge.u_stage.skid_valid)
        assert (flags == 4'b1000 && !pass_end_taken);
      else if (u_merge.u_stage.main_valid)
        assert (flags == 4'b0100 && !pass_end_taken);
      else if (queue_held != '0)
        assert (flags == 4'b0010 && !pass_end_taken && queue_flags[queue_last] &&
                (queue_valid & queue_flags) == (4'b0001 << queue_last));
      else if (u_output.out_valid)
        assert (flags == 4'b0001 && !pass_end_taken);
      else
        assert (flags == '0);
      assert (u_merge.u_stage.main_valid || !u_merge.u_stage.skid_valid);
      assert (u_merge.u_stage.ready_q == !u_merge.u_stage.skid_valid);
    end
  end

endmodule

bind cva_top pass_end_late_claim u_claim (
  .clk            (clk),
  .core_reset     (core_reset),
  .scan_en        (scan_en),
  .start          (start),
  .start_rows     (cmd_word[9:0]),
  .tile_start     (tile_start),
  .pass_end_taken (pass_end_taken),
  .tile_rst_n     (tile_rst_n),
  .tile_ctl_start (tile_ctl_start),
  .tile_ctl_rows  (tile_ctl_rows),
  .tile_ctl_busy  (tile_ctl_busy),
  .res_valid      (res_valid),
  .res_ready      (res_ready)
);
