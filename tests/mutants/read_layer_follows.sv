// Claim for mutant 100 of the top: in every cycle of a broadcast read the
// layer register holds what the frame sequencer drove in the cycle before
module read_layer_follows_claim (
  input logic clk,
  input logic core_reset,
  input logic pass_end_taken
);

  // Frame sequencer state codes
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARM = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  logic       reset_seen = 1'b0;
  logic [1:0] previous_layer;
  logic [6:0] since_start;

  always_ff @(posedge clk) begin
    if (core_reset)
      reset_seen <= 1'b1;
    previous_layer <= u_kernel_store.broadcast_layer;
    if (u_frame_control.tile_start)
      since_start <= '0;
    else if (since_start != 7'd127)
      since_start <= since_start + 7'd1;
  end

  // The output raises pass_end_taken a cycle after the pass's last result
  // word has been taken, and tile 3 gives that word only after 320 pixels of
  // 54 tokens each. A pass therefore never ends in its first 64 cycles.
  always_comb begin
    if (u_frame_control.tile_start || since_start < 7'd64)
      assume (!pass_end_taken);
  end

  always_comb begin
    if (reset_seen) begin
      // The claim
      if (u_kernel_store.reading)
        assert (u_kernel_store.read_layer == previous_layer);

      // Helpers for the induction
      assert (u_frame_control.state != 2'd3);
      if (u_kernel_store.reading) begin
        assert (u_frame_control.state != IDLE);
        assert (u_kernel_store.read_word <= 6'd53);
        if (u_frame_control.state == ARM)
          assert (u_kernel_store.read_layer == 2'd0 && previous_layer == 2'd0);
        if (u_frame_control.state == RUN)
          assert (since_start == 7'(u_kernel_store.read_word) + 7'd1 &&
                  u_kernel_store.read_layer == u_frame_control.pass + 2'd1 &&
                  previous_layer == u_frame_control.pass + 2'd1);
      end
      if (u_frame_control.broadcast_start && u_frame_control.state == RUN)
        assert (since_start == 7'd0);
    end
  end

endmodule

bind cva_top read_layer_follows_claim u_claim (
  .clk            (clk),
  .core_reset     (core_reset),
  .pass_end_taken (pass_end_taken)
);
