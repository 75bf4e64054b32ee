// Tile claim for the empty bus at a pass start: once a tile has given the
// H x 320 results of a pass, it has taken all H rows of 322 pixels
module pass_pixels_taken_claim (
  input logic       clk,
  input logic       rst_n,
  input logic       pix_valid,
  input logic       pix_ready,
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
  logic [9:0]  taken_rows;
  logic [8:0]  taken_column;
  logic [18:0] given;
  logic [9:0]  rows;
  logic [1:0]  recent_start;

  // Pixels taken and results given since the pass was started, counted at the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      taken_rows <= '0;
      taken_column <= '0;
      given <= '0;
      rows <= '0;
      recent_start <= '0;
    end else begin
      if (ctl_start) begin
        taken_rows <= '0;
        taken_column <= '0;
        given <= '0;
        rows <= ctl_rows;
      end else begin
        if (pix_valid & pix_ready) begin
          taken_rows <= taken_rows + 10'(taken_column == 9'd321);
          taken_column <= (taken_column == 9'd321) ? '0 : taken_column + 9'd1;
        end
        if (res_valid & res_ready)
          given <= given + 19'd1;
      end
      recent_start <= {recent_start[0], ctl_start};
    end
  end

  // Start rules of the interface, as in pass_results_counted
  always_comb begin
    if (ctl_start)
      assume (!ctl_busy && recent_start == 2'b00 && ctl_rows != '0);
  end

  // Pixels written: the writer lags the port by a cycle
  logic       take;
  logic       row_written;
  logic [8:0] written;

  assign take = u_writer.in_valid & u_writer.ready_delayed;
  assign row_written = take && u_writer.column == 9'd321;
  assign written = take ? ((u_writer.column == 9'd321) ? '0 : u_writer.column + 9'd1) : u_writer.column;

  // Results between the sequencer and the result port
  logic        in_pixel;
  logic [3:0]  in_lanes;
  logic [2:0]  reserved;
  logic [2:0]  unread;
  logic [18:0] to_start;
  logic [9:0]  rows_apart;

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
  assign rows_apart = u_seq.rows_left - u_writer.rows_left;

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
      if (given == 19'(rows) * 19'd320)
        assert (taken_rows == rows && taken_column == '0);

      // Pixels of the pass
      if (u_seq.start)
        assert (taken_rows == '0 && taken_column == '0 && u_writer.rows_left == '0 && rows != '0);
      else
        assert (taken_rows == rows - u_writer.rows_left + 10'(row_written) && taken_column == written);
      assert (u_writer.rows_left <= rows);

      // Results of the pass, as in pass_results_counted
      assert (ctl_busy == (u_seq.state != IDLE));
      assert (u_seq.state <= DONE);
      assert (u_seq.start == recent_start[0]);
      if (u_seq.start)
        assert (u_seq.start_rows == rows);
      if (u_seq.state != IDLE)
        assert (!u_seq.start);
      assert (19'(reserved) == 19'(in_lanes) + 19'(in_pixel));
      assert (unread <= 3'd4 && reserved <= 3'd4 && 4'(unread) + 4'(reserved) <= 4'd4);
      assert (given + 19'(res_valid) + 19'(unread) + 19'(reserved) + to_start == 19'(rows) * 19'd320);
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

      // Rows written ahead of the sequencer, as in row_ready_held
      assert (u_writer.column <= 9'd321);
      if (u_writer.column != '0 || take)
        assert (u_writer.lead <= 2'd2);
      assert (rows_apart == 10'(u_writer.lead) && u_writer.rows_left <= u_seq.rows_left);
      if (u_seq.state == LOAD || u_seq.state == FILL || u_seq.state == RUN)
        assert (u_writer.lead >= 2'd2 || u_writer.rows_left == '0);
      if (u_writer.rows_left == '0)
        assert (u_writer.column == '0 && !take && !pix_ready);
      if (u_writer.column != '0 && u_writer.column != 9'd321)
        assert (u_writer.pix_ready || !u_writer.ready_delayed);
    end
  end

endmodule

bind cva_tile pass_pixels_taken_claim u_claim (
  .clk       (clk),
  .rst_n     (rst_n),
  .pix_valid (pix_valid),
  .pix_ready (pix_ready),
  .ctl_start (ctl_start),
  .ctl_rows  (ctl_rows),
  .ctl_busy  (ctl_busy),
  .res_valid (res_valid),
  .res_ready (res_ready)
);
