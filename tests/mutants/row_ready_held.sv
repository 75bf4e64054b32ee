// Tile claim for mutant 28 of the top: inside a row the tile refuses only its
// first and last pixel, so pix_ready is high whenever columns 1 to 320 are offered
module row_ready_held_claim (
  input logic clk,
  input logic rst_n,
  input logic pix_valid,
  input logic pix_ready,
  input logic ctl_start,
  input logic [9:0] ctl_rows
);

  // Sequencer state codes
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOAD = 3'd3;
  localparam logic [2:0] FILL = 3'd4;
  localparam logic [2:0] RUN = 3'd5;
  localparam logic [2:0] DONE = 3'd6;

  logic       reset_seen = 1'b0;
  logic [8:0] taken;
  logic       take;
  logic [8:0] written;
  logic [9:0] rows_apart;

  // Pixels of the row taken at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      taken <= '0;
    end else if (pix_valid & pix_ready) begin
      taken <= (taken == 9'd321) ? '0 : taken + 9'd1;
    end
  end

  // The writer lags the port by a cycle
  assign take = u_writer.in_valid & u_writer.ready_delayed;
  assign written = take ? ((u_writer.column == 9'd321) ? '0 : u_writer.column + 9'd1) : u_writer.column;
  assign rows_apart = u_seq.rows_left - u_writer.rows_left;

  // A START checks that the frame has rows
  always_comb begin
    if (ctl_start)
      assume (ctl_rows != '0);
  end

  always_comb begin
    if (reset_seen) begin
      // The claim
      if (pix_valid && taken != 9'd0 && taken != 9'd321)
        assert (pix_ready);

      // Helpers for the induction
      assert (taken == written);
      assert (u_writer.column <= 9'd321);
      if (taken != '0 || take)
        assert (u_writer.lead <= 2'd2);
      assert (rows_apart == 10'(u_writer.lead) && u_writer.rows_left <= u_seq.rows_left);
      if (u_seq.state == IDLE || u_seq.state == DONE)
        assert (u_seq.rows_left == '0);
      else
        assert (u_seq.rows_left != '0);
      if (u_seq.state == LOAD || u_seq.state == FILL || u_seq.state == RUN)
        assert (u_writer.lead >= 2'd2 || u_writer.rows_left == '0);
      if (u_writer.rows_left == '0)
        assert (u_writer.column == '0 && !take && !pix_ready);
      if (u_writer.column != '0 && u_writer.column != 9'd321)
        assert (u_writer.pix_ready || !u_writer.ready_delayed);
    end
  end

endmodule

bind cva_tile row_ready_held_claim u_claim (
  .clk       (clk),
  .rst_n     (rst_n),
  .pix_valid (pix_valid),
  .pix_ready (pix_ready),
  .ctl_start (ctl_start),
  .ctl_rows  (ctl_rows)
);
