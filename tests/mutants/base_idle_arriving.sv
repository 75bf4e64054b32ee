// Claim for mutant 93 of the tile: no base word is still arriving when the
// sequencer waits for a row, so base_idle needs no fetch_arriving term there
module base_idle_arriving_claim (
  input logic clk,
  input logic rst_n
);

  // Sequencer state codes
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] LOAD = 3'd3;
  localparam logic [2:0] FILL = 3'd4;
  localparam logic [2:0] RUN = 3'd5;

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Window columns and words of the row so far
  logic       fetching;
  logic [9:0] column;
  logic [9:0] window_position;
  logic [6:0] popped;
  logic [6:0] held;

  assign fetching = u_seq.state == LOAD || u_seq.state == FILL || u_seq.state == RUN;
  assign column = 10'(u_basewin.next_column);
  assign window_position = column + 10'(u_seq.pixel_shift) + 10'(u_seq.pixels_left);
  assign popped = (column >= 10'd322) ? 7'd41 : 7'(column >> 3);
  assign held = popped + 7'(u_basewin.head_valid) + 7'(u_basewin.tail_valid) +
                7'(u_basewin.fetch_issued) + 7'(u_basewin.fetch_arriving);

  always_comb begin
    if (reset_seen) begin
      // The claim
      if (u_seq.state == WAIT)
        assert (!u_basewin.fetch_arriving || u_basewin.fetch_issued);

      // Helpers for the induction: sequencer
      assert (u_seq.state <= 3'd6);
      if (u_seq.state == RUN)
        assert (u_seq.last_pixel == (u_seq.pixels_left == 9'd1) &&
                u_seq.pixels_left >= 9'd1 && u_seq.pixels_left <= 9'd320);
      else
        assert (!u_seq.last_pixel);
      if (u_seq.state == LOAD || u_seq.state == FILL)
        assert (u_seq.pixels_left == 9'd320);
      if (u_seq.pixel_shift)
        assert (u_seq.state == RUN && !u_seq.group);

      // Window position against the pixel count
      if (u_seq.state == LOAD && !u_seq.filled)
        assert (column == 10'(u_seq.load_count) && u_seq.load_count <= 2'd2);
      if (u_seq.state == FILL)
        assert (column == 10'd3 && !u_seq.filled && u_seq.load_count == 2'd3);
      if (u_seq.state == LOAD && u_seq.filled)
        assert (column == 10'd3 && u_seq.load_count == 2'd3);
      if (u_seq.state == RUN)
        assert (window_position == 10'd324);
      if (fetching)
        assert (u_basewin.beyond == (column >= 10'd322));

      // Every word fetched for the row is in flight, queued or popped
      if (fetching)
        assert (u_basewin.fetch_word == 6'(held) && u_basewin.fetch_word <= 6'd41);
      else
        assert (!u_basewin.fetch_issued && !u_basewin.fetch_arriving);
      if (u_basewin.fetch_issued || u_basewin.fetch_arriving)
        assert (!u_basewin.tail_valid && !(u_basewin.fetch_issued && u_basewin.fetch_arriving));
      if (u_seq.pixel_shift)
        assert (u_basewin.head_valid || u_basewin.beyond);
    end
  end

endmodule

bind cva_tile base_idle_arriving_claim u_claim (.clk(clk), .rst_n(rst_n));
