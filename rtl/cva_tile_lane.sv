// MAC lane: 16 registered products of one tap, then the registered sum of
// the four products of each output channel, which is added into the
// accumulator of the token's slot group. The weights arrive as Booth digits,
// so a product is the sum of four selected and negated multiples of the
// operand byte.
module cva_tile_lane
  import cva_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               operand_valid,
  input  logic               operand_first,
  input  logic [31:0]        operand,
  input  logic [CODE_W-1:0]  digits,

  // Accumulators last written, channel o at 24o
  output logic [CHANNELS*ACC_W-1:0] accumulators
);

  logic               product_valid;
  logic               product_first;
  logic [PRODUCT_W-1:0] product [CHANNELS*CHANNELS];
  logic [PRODUCT_W-1:0] product_next [CHANNELS*CHANNELS];
  logic               partial_valid;
  logic [CHANNELS-1:0] partial_first;
  logic [PARTIAL_W-1:0] partial [CHANNELS];
  logic [ACC_W-1:0]   front [CHANNELS];
  logic [ACC_W-1:0]   back [CHANNELS];
  logic [ACC_W-1:0]   sum [CHANNELS];

  // Products: weight W[o][i] is weight k = 4o+i, and multiplies operand byte i.
  // A negative digit adds the inverted multiple and a one at its own weight.
  // A product is held plus PRODUCT_OFFSET (127 x 128), which makes every
  // product of two INT8 values non-negative and 15 bits wide; the sum of
  // four takes the offsets back out.
  always_comb begin
    for (int k = 0; k < CHANNELS * CHANNELS; k++) begin
      logic [7:0]           value;
      logic [PRODUCT_W-1:0] total;
      value = operand[8*(k%CHANNELS) +: 8];
      total = PRODUCT_W'(PRODUCT_OFFSET);
      for (int j = 0; j < DIGITS; j++) begin
        logic [DIGIT_W-1:0] digit;
        logic [8:0]         multiple;
        logic [8:0]         term;
        digit = digits[DIGIT_W*(DIGITS*k+j) +: DIGIT_W];
        multiple = ({9{digit[0]}} & {value[7], value}) | ({9{digit[1]}} & {value, 1'b0});
        term = multiple ^ {9{digit[2]}};
        total = total + ((PRODUCT_W'($signed(term)) + PRODUCT_W'(digit[2])) << (2*j));
      end
      product_next[k] = total;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CHANNELS * CHANNELS; k++) begin
      product[k] <= product_next[k];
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

  // Sum of the four products of each output channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
    partial_first <= {CHANNELS{product_first}};
    for (int o = 0; o < CHANNELS; o++) begin
      partial[o] <= PARTIAL_W'(product[CHANNELS*o]) +
                    PARTIAL_W'(product[CHANNELS*o+1]) +
                    PARTIAL_W'(product[CHANNELS*o+2]) +
                    PARTIAL_W'(product[CHANNELS*o+3]) -
                    PARTIAL_W'(CHANNELS * PRODUCT_OFFSET);
    end
  end

  // Tokens alternate between the two slot groups, so the two accumulator
  // sets swap places on every token and the one in front always belongs to
  // the next token. The accumulators are read only through that swap, so the
  // sum stage in front of them is feed-forward. The first-token flag is
  // copied per output channel, so that each copy clears only 24 bits.
  always_comb begin
    for (int o = 0; o < CHANNELS; o++) begin
      sum[o] = (partial_first[o] ? '0 : front[o]) + ACC_W'($signed(partial[o]));
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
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
