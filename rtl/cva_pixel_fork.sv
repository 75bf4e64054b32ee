// Pixel bus branch to a pair of tiles. A word moves on only when every
// destination in its mask can take it in the same cycle: the two tiles' pixel
// stages and, where the bus goes on, the next stage. Every ready here comes
// straight from a flop of those stages, so no tile's pix_ready reaches the
// branch, and the words themselves pass beside it to the stages.
module cva_pixel_fork (
  input  logic       in_valid,
  input  logic [1:0] in_local,
  input  logic       in_onward,
  output logic       in_ready,
  output logic       onward_valid,
  input  logic       onward_ready,
  output logic       tile_a_valid,
  input  logic       tile_a_ready,
  output logic       tile_b_valid,
  input  logic       tile_b_ready
);

  logic go;

  assign go = (tile_a_ready | ~in_local[0]) & (tile_b_ready | ~in_local[1]) & (onward_ready | ~in_onward);
  assign in_ready = go;
  assign tile_a_valid = in_valid & go & in_local[0];
  assign tile_b_valid = in_valid & go & in_local[1];
  assign onward_valid = in_valid & go & in_onward;

endmodule
