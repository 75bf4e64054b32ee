// Claim for the assumption of west_onward_stuck: a pass opens only on an
// empty pixel bus, because the last pass ended only after tiles 2 and 3 had
// taken every pixel of it
module pass_opens_empty_claim (
  input logic       clk,
  input logic       core_reset,
  input logic       scan_en,
  input logic       start,
  input logic [9:0] start_rows,
  input logic       pass_open,
  input logic       tile_start,
  input logic [9:0] frame_rows,
  input logic       pass_end_taken,
  input logic [3:0] tiles_busy,
  input logic [3:0] tile_rst_n,
  input logic [3:0] tile_ctl_start,
  input logic [9:0] tile_ctl_rows [4],
  input logic [3:0] tile_ctl_busy,
  input logic [3:0] pix_valid,
  input logic [3:0] pix_ready,
  input logic [3:0] res_valid,
  input logic [3:0] res_ready,
  input logic       west_valid,
  input logic       west_ready,
  input logic       east_valid,
  input logic       east_ready
);

  // Frame sequencer state codes
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd2;

  // Positions in a row of the pixel bus, as in west_onward_stuck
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

  function automatic logic [3:0] label(input logic [10:0] position);
    logic [1:0]  strip;
    logic [10:0] column;
    strip = strip_of(position);
    column = position - 11'd1 - 11'd320 * 11'(strip);
    return {column == 11'd319, column == 11'd0, strip};
  endfunction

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
  logic [1:0]  warm;
  logic [6:0]  quiet;
  logic        start_sent;
  logic [9:0]  pass_rows;
  logic [10:0] emitted;
  logic [10:0] west_position;
  logic [10:0] east_position;
  logic [9:0]  west_row;
  logic [9:0]  east_row;

  // Ghost counters: cycles since the last tile start or core reset, the rows
  // of the pass, and the position and row of the word at the distributor's
  // output, at the west fork and leaving the east stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
      warm <= '0;
      quiet <= '0;
      start_sent <= 1'b0;
      pass_rows <= '0;
      emitted <= '0;
      west_position <= '0;
      east_position <= EAST_FIRST;
      west_row <= '0;
      east_row <= '0;
    end else begin
      if (warm != 2'd3)
        warm <= warm + 2'd1;
      start_sent <= tile_start;
      if (tile_start)
        quiet <= '0;
      else if (quiet != 7'd127)
        quiet <= quiet + 7'd1;

      if (pass_open)
        pass_rows <= frame_rows;
      if (u_distributor.u_stage.take)
        emitted <= next(emitted);
      if (west_valid & west_ready)
        west_position <= next(west_position);
      if (east_valid & east_ready)
        east_position <= east_next(east_position);

      if (pass_open)
        west_row <= '0;
      else if (west_valid & west_ready & west_position == LAST)
        west_row <= west_row + 10'd1;
      if (pass_open)
        east_row <= '0;
      else if (east_valid & east_ready & east_position == LAST)
        east_row <= east_row + 10'd1;
    end
  end

  // Pixels taken, results given and start history of tiles 2 and 3, counted
  // as in the tile claims
  logic [9:0]  taken_rows [2:3];
  logic [8:0]  taken_column [2:3];
  logic [18:0] given [2:3];
  logic [9:0]  rows [2:3];
  logic [1:0]  recent_start [2:3];
  logic        busy_before [2:3];

  for (genvar k = 2; k < 4; k++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!tile_rst_n[k]) begin
        taken_rows[k] <= '0;
        taken_column[k] <= '0;
        given[k] <= '0;
        rows[k] <= '0;
        recent_start[k] <= '0;
        busy_before[k] <= 1'b0;
      end else begin
        if (tile_ctl_start[k]) begin
          taken_rows[k] <= '0;
          taken_column[k] <= '0;
          given[k] <= '0;
          rows[k] <= tile_ctl_rows[k];
        end else begin
          if (pix_valid[k] & pix_ready[k]) begin
            taken_rows[k] <= taken_rows[k] + 10'(taken_column[k] == 9'd321);
            taken_column[k] <= (taken_column[k] == 9'd321) ? '0 : taken_column[k] + 9'd1;
          end
          if (res_valid[k] & res_ready[k])
            given[k] <= given[k] + 19'd1;
        end
        recent_start[k] <= {recent_start[k][0], tile_ctl_start[k]};
        busy_before[k] <= tile_ctl_busy[k];
      end
    end

    // Proved at the tile level by pass_pixels_taken and pass_results_counted
    always_comb begin
      if (given[k] == 19'(rows[k]) * 19'd320)
        assume (taken_rows[k] == rows[k] && taken_column[k] == '0);
      if (tile_ctl_busy[k] && !busy_before[k])
        assume (recent_start[k][1]);
    end

    // Proved at the top by pass_end_late
    always_comb begin
      if (reset_seen && !core_reset && pass_end_taken)
        assume (given[k] == 19'(rows[k]) * 19'd320);
    end
  end

  // Functional mode, the fabric's START check, and a pass end never in the
  // 64 cycles after a tile start or core reset, as pass_end_late proves
  always_comb begin
    assume (!scan_en);
    if (start)
      assume (start_rows != '0 && start_rows <= 10'd800);
    if (reset_seen && pass_end_taken)
      assume (!tile_start && quiet >= 7'd64);
  end

  // The tiles leave reset a cycle after the core, and their busy flags reach
  // the frame sequencer a cycle later still
  assign settled = reset_seen && !core_reset && warm == 2'd3;

  // Words held in each stage
  logic [10:0] cost_next;
  logic [10:0] cost_head;
  logic [1:0]  cost_count;
  logic [10:0] pending;
  logic [9:0]  pending_row;
  logic [9:0]  emitted_row;
  logic [1:0]  spread_count;
  logic [1:0]  west_count;
  logic [1:0]  east_count;
  logic [10:0] spread_head;
  logic [10:0] east_entry;
  logic        bus_empty;

  assign cost_next = 11'd1 + 11'd320 * 11'(u_cost_input.strip) + 11'(u_cost_input.column);
  assign cost_count = 2'(u_cost_input.main_valid) + 2'(u_cost_input.skid_valid);
  assign cost_head = cost_back(cost_next, cost_count);
  assign pending = u_cost_input.main_valid ? cost_head : cost_next;
  assign pending_row = (u_cost_input.main_valid && cost_next <= 11'(cost_count)) ?
                       u_cost_input.row - 10'd1 : u_cost_input.row;
  assign emitted_row = u_distributor.tail_pending ? pending_row - 10'd1 : pending_row;
  assign spread_count = 2'(u_distributor.u_stage.main_valid) + 2'(u_distributor.u_stage.skid_valid);
  assign west_count = 2'(u_west_stage.main_valid) + 2'(u_west_stage.skid_valid);
  assign east_count = 2'(u_east_stage.main_valid) + 2'(u_east_stage.skid_valid);
  assign spread_head = (west_position + 11'(west_count) > LAST) ?
                       west_position + 11'(west_count) - 11'd1282 : west_position + 11'(west_count);
  assign east_entry = (west_position < EAST_FIRST) ? EAST_FIRST : west_position;

  // Rows and columns loaded for tiles 2 and 3, counted at the east fork and
  // at the pixel stages
  logic [9:0] sent_rows [2:3];
  logic [8:0] sent_column [2:3];
  logic [1:0] stage_count [2:3];
  logic [9:0] held [2:3];
  logic [9:0] held_rows [2:3];
  logic [8:0] held_column [2:3];

  assign sent_rows[2] = east_row + 10'(east_position >= 11'd962);
  assign sent_column[2] = (east_position >= 11'd962) ? '0 : 9'(east_position - EAST_FIRST);
  assign sent_rows[3] = east_row;
  assign sent_column[3] = (east_position >= 11'd960) ? 9'(east_position - 11'd960) : '0;

  assign stage_count[2] = 2'(u_pixel_stage2.main_valid) + 2'(u_pixel_stage2.skid_valid);
  assign stage_count[3] = 2'(u_pixel_stage3.main_valid) + 2'(u_pixel_stage3.skid_valid);

  for (genvar k = 2; k < 4; k++) begin : g_held
    assign held[k] = 10'(taken_column[k]) + 10'(stage_count[k]);
    assign held_rows[k] = taken_rows[k] + 10'(held[k] >= 10'd322);
    assign held_column[k] = (held[k] >= 10'd322) ? 9'(held[k] - 10'd322) : 9'(held[k]);
  end

  // The bus as west_onward_stuck assumes it at a pass start
  assign bus_empty = !u_cost_input.open && !u_cost_input.main_valid &&
                     !u_distributor.tail_pending && !u_distributor.lead_done &&
                     !u_distributor.u_stage.main_valid && !u_west_stage.main_valid &&
                     !u_east_stage.main_valid && pix_valid[3:2] == 2'b00;

  always_comb begin
    // The claim
    if (reset_seen && pass_open)
      assert (bus_empty);

    // Tile starts, as the tiles expect them
    if (reset_seen)
      for (int k = 2; k < 4; k++)
        if (tile_ctl_start[k])
          assert (!tile_ctl_busy[k] && recent_start[k] == 2'b00 && tile_ctl_rows[k] != '0);

    // Leaving a core reset
    if (reset_seen && !core_reset && !settled) begin
      assert (u_frame_control.state != RUN && !tile_start && !pass_open && !start_sent);
      if (warm == '0)
        assert (u_frame_control.state == IDLE);
      else if (warm == 2'd1)
        assert (u_frame_control.state == IDLE || u_frame_control.broadcast_start);
      assert (bus_empty && !u_cost_input.skid_valid && !u_cost_input.cost_ready);
      assert (!u_distributor.u_stage.skid_valid && !u_west_stage.skid_valid && !u_east_stage.skid_valid &&
              !u_pixel_stage2.skid_valid && !u_pixel_stage3.skid_valid);
      assert (u_cost_input.row == '0 && u_cost_input.strip == '0 && u_cost_input.column == '0);
      assert (pass_rows == '0 && emitted == '0 && west_position == '0 && east_position == EAST_FIRST &&
              west_row == '0 && east_row == '0);
      for (int k = 2; k < 4; k++) begin
        assert (!tile_ctl_start[k]);
        if (warm != '0)
          assert (tile_rst_n[k] && taken_rows[k] == '0 && taken_column[k] == '0 && rows[k] == '0 &&
                  recent_start[k] == '0 && !busy_before[k]);
        if (warm == 2'd2)
          assert (!tile_ctl_busy[k] && !busy_before[k] && !tiles_busy[k]);
      end
    end

    if (settled) begin
      // Frame sequencer
      assert (u_frame_control.state != 2'd3);
      if (u_frame_control.state != IDLE)
        assert (frame_rows != '0 && frame_rows <= 10'd800);
      assert (pass_open == tile_start);
      if (tile_start)
        assert (u_frame_control.state == RUN && !start_sent);
      if (start_sent)
        assert (u_frame_control.state == RUN && quiet == '0);
      if (u_frame_control.state == RUN && !tile_start)
        assert (frame_rows == pass_rows);

      // Tile control registers
      for (int k = 2; k < 4; k++) begin
        assert (tiles_busy[k] == busy_before[k]);
        assert (tile_ctl_start[k] == start_sent);
        if (u_frame_control.state != RUN || tile_start)
          assert (recent_start[k] == 2'b00);
        if ((u_frame_control.state == RUN && quiet <= 7'd1) || tile_start)
          assert (!tile_ctl_busy[k] && !busy_before[k]);
        if (u_frame_control.state == RUN && !tile_start)
          assert (tile_ctl_rows[k] == frame_rows);
      end

      // Between passes the bus is empty, and tiles 2 and 3 have taken the
      // whole of the last pass
      if (u_frame_control.state != RUN || tile_start) begin
        assert (bus_empty && !u_cost_input.skid_valid);
        assert (!u_distributor.u_stage.skid_valid && !u_west_stage.skid_valid && !u_east_stage.skid_valid &&
              !u_pixel_stage2.skid_valid && !u_pixel_stage3.skid_valid);
        assert (u_cost_input.row == pass_rows && emitted == '0 && west_position == '0 &&
                east_position == EAST_FIRST && west_row == pass_rows && east_row == pass_rows);
        for (int k = 2; k < 4; k++)
          assert (rows[k] == pass_rows && taken_rows[k] == rows[k] && taken_column[k] == '0);
      end

      // Cost port
      assert (u_cost_input.column <= 9'd319);
      assert (u_cost_input.main_valid || !u_cost_input.skid_valid);
      assert (u_cost_input.row <= pass_rows);
      if (u_cost_input.open)
        assert (u_frame_control.state == RUN && !tile_start && u_cost_input.row < pass_rows &&
                u_cost_input.row_last == (u_cost_input.row + 10'd1 == pass_rows));
      else
        assert (!u_cost_input.cost_ready && u_cost_input.column == '0 && u_cost_input.strip == '0 &&
                u_cost_input.row == pass_rows);
      if (u_cost_input.main_valid)
        assert (u_cost_input.main_data[267:264] == label(cost_head));
      if (u_cost_input.skid_valid)
        assert (u_cost_input.skid_data[267:264] == label(cost_back(cost_next, 2'd1)));

      // Distributor
      assert (emitted <= LAST);
      assert (!(u_distributor.tail_pending && u_distributor.lead_done));
      if (u_distributor.tail_pending)
        assert (emitted == LAST && pending == 11'd1);
      else if (u_distributor.lead_done)
        assert (emitted == 11'd1 && u_cost_input.main_valid && cost_head == 11'd1);
      else
        assert (emitted == ((pending == 11'd1) ? '0 : pending));
      assert (emitted_row <= pass_rows);
      if (emitted_row == pass_rows)
        assert (emitted == '0);

      // West of the fork
      assert (west_position <= LAST);
      assert (west_row <= pass_rows);
      if (west_row == pass_rows)
        assert (west_position == '0);
      if (emitted_row == west_row)
        assert (west_position + 11'(west_count) + 11'(spread_count) == emitted);
      else
        assert (emitted_row == west_row + 10'd1 &&
                12'(west_position) + 12'(west_count) + 12'(spread_count) == 12'(emitted) + 12'd1282);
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
      assert (east_row <= pass_rows);
      if (east_row == pass_rows)
        assert (east_position == EAST_FIRST);
      if (west_row == east_row)
        assert (east_position + 11'(east_count) == east_entry);
      else
        assert (west_row == east_row + 10'd1 && east_position + 11'(east_count) == east_entry + 11'd642);
      if (east_count == 2'd0)
        assert (east_position == east_entry);
      else if (east_count == 2'd1)
        assert (east_next(east_position) == east_entry);
      else
        assert (east_next(east_next(east_position)) == east_entry);
      if (u_east_stage.main_valid)
        assert (u_east_stage.main_data[265:264] == mask(east_position)[3:2]);
      if (u_east_stage.skid_valid)
        assert (u_east_stage.skid_data[265:264] == mask(east_next(east_position))[3:2]);

      // Tiles 2 and 3
      if (u_frame_control.state == RUN && start_sent)
        for (int k = 2; k < 4; k++)
          assert (!pix_valid[k] && taken_rows[k] == rows[k] && taken_column[k] == '0 &&
                  east_row == '0 && east_position == EAST_FIRST);
      if (u_frame_control.state == RUN && !tile_start && !start_sent)
        for (int k = 2; k < 4; k++)
          assert (rows[k] == pass_rows && held_rows[k] == sent_rows[k] && held_column[k] == sent_column[k]);
      for (int k = 2; k < 4; k++)
        assert (tile_rst_n[k] && taken_column[k] <= 9'd321);

      // Skid entries
      assert (u_distributor.u_stage.ready_q == !u_distributor.u_stage.skid_valid);
      assert (u_west_stage.ready_q == !u_west_stage.skid_valid);
      assert (u_east_stage.ready_q == !u_east_stage.skid_valid);
      assert (u_distributor.u_stage.main_valid || !u_distributor.u_stage.skid_valid);
      assert (u_west_stage.main_valid || !u_west_stage.skid_valid);
      assert (u_east_stage.main_valid || !u_east_stage.skid_valid);
      assert (u_pixel_stage2.ready_q == !u_pixel_stage2.skid_valid);
      assert (u_pixel_stage3.ready_q == !u_pixel_stage3.skid_valid);
      assert (u_pixel_stage2.main_valid || !u_pixel_stage2.skid_valid);
      assert (u_pixel_stage3.main_valid || !u_pixel_stage3.skid_valid);
    end
  end

endmodule

bind cva_top pass_opens_empty_claim u_claim (
  .clk            (clk),
  .core_reset     (core_reset),
  .scan_en        (scan_en),
  .start          (start),
  .start_rows     (cmd_word[9:0]),
  .pass_open      (pass_open),
  .tile_start     (tile_start),
  .frame_rows     (frame_rows),
  .pass_end_taken (pass_end_taken),
  .tiles_busy     (tiles_busy),
  .tile_rst_n     (tile_rst_n),
  .tile_ctl_start (tile_ctl_start),
  .tile_ctl_rows  (tile_ctl_rows),
  .tile_ctl_busy  (tile_ctl_busy),
  .pix_valid      (pix_valid),
  .pix_ready      (pix_ready),
  .res_valid      (res_valid),
  .res_ready      (res_ready),
  .west_valid     (west_valid),
  .west_ready     (west_ready),
  .east_valid     (east_valid),
  .east_ready     (east_ready)
);
