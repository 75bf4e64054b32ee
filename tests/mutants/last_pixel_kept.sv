// Claim for mutant 102 of the tile: last_pixel is already clear when a row is prepared
module last_pixel_kept_claim (
  input logic clk,
  input logic rst_n
);

  // Sequencer state codes
  localparam logic [2:0] LOAD = 3'd3;
  localparam logic [2:0] FILL = 3'd4;
  localparam logic [2:0] RUN = 3'd5;

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_comb begin
    if (reset_seen) begin
      // The claim
      assert (!(u_seq.row_prepare & u_seq.last_pixel));

      // Helpers for the induction
      if (u_seq.state == RUN)
        assert (u_seq.last_pixel == (u_seq.pixels_left == 9'd1));
      else
        assert (!u_seq.last_pixel);
      if (u_seq.state == LOAD || u_seq.state == FILL)
        assert (u_seq.pixels_left == 9'd320);
    end
  end

endmodule

bind cva_tile last_pixel_kept_claim u_claim (.clk(clk), .rst_n(rst_n));
