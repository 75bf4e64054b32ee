// Requantizer of a finished slot group. Each of the 16 sums goes through ReLU,
// a right shift that rounds half up, and saturation to 0..127. The shift, the
// round bit and the overflow test are registered when the group finishes,
// and the increment and saturation follow on the way into the result FIFO.
// The round and saturate masks depend only on the layer's shift, so they are
// loaded with it when the pass starts.
module cva_tile_requant
  import cva_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Pass start and the layer's shift
  input  logic                  start,
  input  logic [SHIFT_W-1:0]    start_shift,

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
  logic [SHIFT_W-1:0] shift [LANES];
  logic [23:0]        round_position;
  logic [22:0]        round_mask;
  logic [22:0]        saturate_mask;
  logic [5:0]         threshold;
  logic [VALUES-1:0]  over_next;
  logic [VALUES-1:0]  round_next;
  logic [6:0]         shifted_next [VALUES];
  logic [VALUES-1:0]  over;
  logic [VALUES-1:0]  round;
  logic [6:0]         shifted [VALUES];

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

  // Layer constants. The round bit is bit shift-1 of the sum, none at shift 0
  // and from shift 24 on; a positive sum saturates when any bit from shift+7
  // up is set.
  assign round_position = 24'd1 << start_shift;
  assign threshold = {1'b0, start_shift} + 6'd7;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int l = 0; l < LANES; l++) begin
        shift[l] <= start_shift;
      end
      round_mask <= round_position[23:1];
      saturate_mask <= 23'({64{1'b1}} << threshold);
    end
  end

  // Shift stage, with a copy of the shift for each lane's four sums to keep
  // its fan-out local. A negative sum clears all three, which gives 0 below.
  always_comb begin
    for (int v = 0; v < VALUES; v++) begin
      logic [ACC_W-1:0] value;
      logic             positive;
      value = accumulators[ACC_W*v +: ACC_W];
      positive = ~value[ACC_W-1];
      shifted_next[v] = positive ? 7'(value[22:0] >> shift[v/CHANNELS]) : 7'd0;
      round_next[v] = positive & |(value[22:0] & round_mask);
      over_next[v] = positive & |(value[22:0] & saturate_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      over <= over_next;
      round <= round_next;
      for (int v = 0; v < VALUES; v++) begin
        shifted[v] <= shifted_next[v];
      end
    end
  end

  // Round and saturate. A shifted 127 that rounds up saturates, and its
  // wrapped increment goes unused.
  always_comb begin
    for (int v = 0; v < VALUES; v++) begin
      if (over[v] | (&shifted[v] & round[v])) begin
        result_data[8*v +: 8] = 8'd127;
      end else begin
        result_data[8*v +: 8] = {1'b0, shifted[v] + 7'(round[v])};
      end
    end
  end

endmodule
