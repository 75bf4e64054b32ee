// Requantizer of a finished slot group. Each of the 16 sums goes through ReLU,
// a right shift that rounds half up, and saturation to 0..127. We add the
// round bit in front of the low and saturate registers, so the result path
// after them is the same mux as before.
module cva_tile_requant
  import cva_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [SHIFT_W-1:0]    shift,

  // Token at the lane operands
  input  logic                  operand_valid,
  input  logic                  operand_group,
  input  logic                  operand_last,

  // Lane l, channel o at 24(4l+o)
  input  logic [LANES*CHANNELS*ACC_W-1:0] accumulators,

  // Slot group result, slot 4g+l channel o at 8(4l+o)
  output logic                  result_write,
  output logic                  result_group,
  output logic [LANES*32-1:0]   result_data
);

  localparam int VALUES = LANES * CHANNELS;

  logic               product_valid;
  logic               product_group;
  logic               product_last;
  logic               partial_valid;
  logic               partial_group;
  logic               partial_last;
  logic               finished;
  logic               finished_group;
  logic [22:0]        saturate_mask;
  logic [5:0]         threshold;
  logic [VALUES-1:0]  negative_next;
  logic [VALUES-1:0]  saturate_next;
  logic [6:0]         low_next [VALUES];
  logic [VALUES-1:0]  negative;
  logic [VALUES-1:0]  saturate;
  logic [6:0]         low [VALUES];

  // Token position, in step with the lanes' product, sum and accumulator
  // stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      finished <= 1'b0;
      result_write <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      partial_valid <= product_valid;
      finished <= partial_valid & partial_last;
      result_write <= finished;
    end
    product_group <= operand_group;
    product_last <= operand_last;
    partial_group <= product_group;
    partial_last <= product_last;
    finished_group <= partial_group;
    result_group <= finished_group;
  end

  // A positive sum saturates when any bit from shift+7 up is set
  assign threshold = {1'b0, shift} + 6'd7;

  always_ff @(posedge clk) begin
    saturate_mask <= 23'({64{1'b1}} << threshold);
  end

  always_comb begin
    for (int v = 0; v < VALUES; v++) begin
      logic [ACC_W-1:0] value;
      logic [6:0]       shifted;
      logic [23:0]      halves;
      logic             round;
      value = accumulators[ACC_W*v +: ACC_W];
      shifted = 7'(value[22:0] >> shift);

      // Round bit is bit shift-1 of the sum, 0 at shift 0 and from shift 24 on
      halves = {value[22:0], 1'b0} >> shift;
      round = halves[0];

      // A shifted 127 that rounds up saturates, and its wrapped increment goes unused
      negative_next[v] = value[ACC_W-1];
      saturate_next[v] = |(value[22:0] & saturate_mask) | (&shifted & round);
      low_next[v] = shifted + 7'(round);
    end
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      negative <= negative_next;
      saturate <= saturate_next;
      for (int v = 0; v < VALUES; v++) begin
        low[v] <= low_next[v];
      end
    end
  end

  always_comb begin
    for (int v = 0; v < VALUES; v++) begin
      if (negative[v]) begin
        result_data[8*v +: 8] = 8'd0;
      end else if (saturate[v]) begin
        result_data[8*v +: 8] = 8'd127;
      end else begin
        result_data[8*v +: 8] = {1'b0, low[v]};
      end
    end
  end

endmodule
