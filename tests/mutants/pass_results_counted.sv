// Tile claim for the pass end that mutant 100's claim assumes: a tile gives at
// most H x 320 results from an accepted ctl_start on, and ctl_busy rises only
// two cycles after such a start
module pass_results_counted_claim (
  input logic       clk,
  input logic       rst_n,
  input logic       ctl_start,
  input logic [9:0] ctl_rows,
  input logic       ctl_busy,
  input logic       res_valid,
  input logic       res_ready
);

  // Sequencer state codes
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOAD = 3'd3;
  localparam logic [2:0] FILL = 3'd4;
  localparam logic [2:0] RUN = 3'd5;
  localparam logic [2:0] DONE = 3'd6;

  logic        reset_seen = 1'b0;
  logic [18:0] given;
  logic [9:0]  rows;
  logic [1:0]  recent_start;
  logic        busy_before;

  // Results given since the pass was started, counted at the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      given <= '0;
      rows <= '0;
      recent_start <= '0;
      busy_before <= 1'b0;
    end else begin
      if (ctl_start) begin
        given <= '0;
        rows <= ctl_rows;
      end else if (res_valid & res_ready) begin
        given <= given + 19'd1;
      end
      recent_start <= {recent_start[0], ctl_start};
      busy_before <= ctl_busy;
    end
  end

  // The interface allows a one-cycle start only while the tile is idle, with
  // 1 to 800 rows. ctl_busy shows a start two cycles late, so none may follow
  // in that time.
  always_comb begin
    if (ctl_start)
      assume (!ctl_busy && recent_start == 2'b00 && ctl_rows != '0);
  end

  // Pixels in each step between the sequencer and the result port
  logic       in_pixel;
  logic [3:0] in_lanes;
  logic [2:0] reserved;
  logic [2:0] unread;
  logic [18:0] to_start;

  assign in_pixel = u_seq.state == RUN &&
                    !(u_seq.tap_row == 2'd0 && u_seq.tap_column == 2'd0 && u_seq.tap_depth == 2'd0 && !u_seq.group);
  assign in_lanes = 4'(u_seq.token_valid & u_seq.token_last & u_seq.token_group) +
                    4'(u_gather.select_valid & u_gather.select_last & u_gather.select_group) +
                    4'(u_gather.operand_valid & u_gather.operand_last & u_gather.operand_group) +
                    4'(u_requant.product_valid & u_requant.product_last & u_requant.product_group) +
                    4'(u_requant.partial_valid & u_requant.partial_last & u_requant.partial_group) +
                    4'(u_requant.finished & u_requant.finished_group) +
                    4'(u_requant.result_write & u_requant.result_group);
  assign reserved = u_fifo.reserve_pointer - u_fifo.write_pointer;
  assign unread = u_fifo.write_pointer - u_fifo.read_pointer;

  always_comb begin
    if (u_seq.state == IDLE)
      to_start = u_seq.start ? 19'(u_seq.start_rows) * 19'd320 : '0;
    else if (u_seq.state == RUN)
      to_start = 19'(u_seq.rows_left - 10'd1) * 19'd320 + 19'(u_seq.pixels_left) - 19'(in_pixel);
    else if (u_seq.state == DONE)
      to_start = '0;
    else
      to_start = 19'(u_seq.rows_left) * 19'd320;
  end

  always_comb begin
    if (reset_seen) begin
      // The claim
      if (res_valid)
        assert (given < 19'(rows) * 19'd320);
      if (ctl_busy && !busy_before)
        assert (recent_start[1]);

      // Helpers for the induction
      assert (ctl_busy == (u_seq.state != IDLE));
      assert (u_seq.state <= DONE);
      assert (u_seq.start == recent_start[0]);
      if (u_seq.start)
        assert (u_seq.start_rows == rows);
      if (u_seq.state != IDLE)
        assert (!u_seq.start);
      assert (19'(reserved) == 19'(in_lanes) + 19'(in_pixel));
      assert (unread <= 3'd4 && reserved <= 3'd4 && 4'(unread) + 4'(reserved) <= 4'd4);
      // Summed in 20 bits, so that no count can wrap
      assert (20'(given) + 20'(res_valid) + 20'(unread) + 20'(reserved) + 20'(to_start) == 20'(rows) * 20'd320);
      assert (u_seq.rows_left <= rows);
      if (u_seq.state == RUN)
        assert (u_seq.pixels_left != '0 && u_seq.pixels_left <= 9'd320 && u_seq.rows_left != '0 &&
                u_seq.last_pixel == (u_seq.pixels_left == 9'd1));
      else
        assert (!u_seq.last_pixel);
      if (u_seq.state == IDLE || u_seq.state == DONE)
        assert (u_seq.rows_left == '0);
      else
        assert (u_seq.rows_left != '0);
      if (u_seq.state == IDLE)
        assert (!res_valid && unread == '0 && reserved == '0);
      assert (u_seq.tap_row <= 2'd2 && u_seq.tap_column <= 2'd2 && u_seq.tap_depth <= 2'd2);
      if (u_seq.state != RUN)
        assert (u_seq.tap_depth == 2'd0 && !u_seq.group);
      if (u_seq.state == LOAD || u_seq.state == FILL)
        assert (u_seq.pixels_left == 9'd320);
      if (u_seq.state == FILL)
        assert (u_seq.fill_count <= 4'd9 &&
                4'(u_seq.tap_row) * 4'd3 + 4'(u_seq.tap_column) == ((u_seq.fill_count == 4'd9) ? 4'd0 : u_seq.fill_count));
      else if (u_seq.state != RUN)
        assert (u_seq.tap_row == 2'd0 && u_seq.tap_column == 2'd0);
    end
  end

endmodule

bind cva_tile pass_results_counted_claim u_claim (
  .clk       (clk),
  .rst_n     (rst_n),
  .ctl_start (ctl_start),
  .ctl_rows  (ctl_rows),
  .ctl_busy  (ctl_busy),
  .res_valid (res_valid),
  .res_ready (res_ready)
);
