// Claim for mutant 95 of the tile: from a reset to the next prepared row the
// base window's next column, its information and beyond are never read
module next_column_no_reset_claim (
  input logic clk,
  input logic rst_n
);

  // Sequencer state codes
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PRIME = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;

  logic reset_seen = 1'b0;
  logic unprepared = 1'b0;

  // Window state that a reset may leave stale, until a row is prepared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      unprepared <= 1'b1;
    end else if (u_basewin.prepare) begin
      unprepared <= 1'b0;
    end
  end

  // These registers are read through window_shift (pop, window and column
  // information) and through window_ready, which only the sequencer takes,
  // in LOAD and RUN
  always_comb begin
    if (reset_seen && unprepared) begin
      assert (!u_basewin.window_shift);
      assert (u_seq.state == IDLE || u_seq.state == PRIME || u_seq.state == WAIT);
      assert (!u_seq.pixel_shift);
    end
  end

endmodule

bind cva_tile next_column_no_reset_claim u_claim (.clk(clk), .rst_n(rst_n));
