// Takes results from two tiles in turn, a first, so that the west pair's
// results cross the spine on one bus in strip order.
module cva_pair_merge
  import cva_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              a_valid,
  input  logic [COST_W-1:0] a_data,
  output logic              a_ready,
  input  logic              b_valid,
  input  logic [COST_W-1:0] b_data,
  output logic              b_ready,
  output logic              out_valid,
  output logic [COST_W-1:0] out_data,
  input  logic              out_ready
);

  logic turn;

  assign out_valid = turn ? b_valid : a_valid;
  assign out_data = turn ? b_data : a_data;
  assign a_ready = out_ready & ~turn;
  assign b_ready = out_ready & turn;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 1'b0;
    end else if (out_valid & out_ready) begin
      turn <= ~turn;
    end
  end

endmodule
