// MAC lane: 16 registered products of one tap, then the four products of
// each output channel added into the accumulator of the token's slot group.
module cva_tile_lane
  import cva_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               operand_valid,
  input  logic               operand_first,
  input  logic [31:0]        operand,
  input  logic [127:0]       weights,

  // Accumulators last written, channel o at 24o
  output logic [CHANNELS*ACC_W-1:0] accumulators
);

  logic               product_valid;
  logic               product_first;
  logic signed [15:0] product [CHANNELS*CHANNELS];
  logic [ACC_W-1:0]   front [CHANNELS];
  logic [ACC_W-1:0]   back [CHANNELS];
  logic [ACC_W-1:0]   sum [CHANNELS];

  // Products: weight W[o][i] is byte i of the 32-bit field o
  always_ff @(posedge clk) begin
    for (int o = 0; o < CHANNELS; o++) begin
      for (int i = 0; i < CHANNELS; i++) begin
        product[CHANNELS*o+i] <= $signed(operand[8*i +: 8]) * $signed(weights[32*o+8*i +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
    product_first <= operand_first;
  end

  // Tokens alternate between the two slot groups, so the two accumulator
  // sets swap places on every token and the one in front always belongs to
  // the next token.
  always_comb begin
    for (int o = 0; o < CHANNELS; o++) begin
      sum[o] = (product_first ? '0 : front[o]) +
               ACC_W'(product[CHANNELS*o]) +
               ACC_W'(product[CHANNELS*o+1]) +
               ACC_W'(product[CHANNELS*o+2]) +
               ACC_W'(product[CHANNELS*o+3]);
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      for (int o = 0; o < CHANNELS; o++) begin
        front[o] <= back[o];
        back[o] <= sum[o];
      end
    end
  end

  always_comb begin
    for (int o = 0; o < CHANNELS; o++) begin
      accumulators[ACC_W*o +: ACC_W] = back[o];
    end
  end

endmodule
