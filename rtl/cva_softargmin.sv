// Soft-argmin of one result word: D = 16b - 64 + q, clamped to 0..4095, with
// q = floor((16 N + floor(W / 2)) / W), W = sum E[y_s], N = sum s E[y_s].
// A fixed 12-stage pipeline that never stalls: the table look-up, two adder
// stages, the dividend, seven restoring division steps and the clamp. The
// second adder stage leaves 32 N + W in carry-save form for the dividend's.
module cva_softargmin #(
  parameter int TAG_W = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [55:0]      in_levels,
  input  logic [7:0]       in_base,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [11:0]      out_disparity
);

  localparam int STEPS = 7;

  // E[y] = floor(255 * 2^(-y/16) + 1/2), from 2^(-j/16) in Q32 for j = 0 to 15
  function automatic logic [1023:0] exp_table();
    logic [32:0] fraction [16];
    logic [1023:0] table_bits;
    logic [63:0] scaled;
    int shift;
    fraction[0] = 33'h1_0000_0000;
    fraction[1] = 33'h0_f525_7d15;
    fraction[2] = 33'h0_eac0_c6e8;
    fraction[3] = 33'h0_e0cc_deec;
    fraction[4] = 33'h0_d744_fccb;
    fraction[5] = 33'h0_ce24_8c15;
    fraction[6] = 33'h0_c567_2a11;
    fraction[7] = 33'h0_bd08_a39f;
    fraction[8] = 33'h0_b504_f334;
    fraction[9] = 33'h0_ad58_3eea;
    fraction[10] = 33'h0_a5fe_d6aa;
    fraction[11] = 33'h0_9ef5_3261;
    fraction[12] = 33'h0_9837_f052;
    fraction[13] = 33'h0_91c3_d374;
    fraction[14] = 33'h0_8b95_c1e4;
    fraction[15] = 33'h0_85aa_c368;
    for (int y = 0; y < 128; y++) begin
      shift = 32 + y / 16;
      scaled = 64'd255 * 64'(fraction[y % 16]) + (64'd1 << (shift - 1));
      table_bits[y*8 +: 8] = 8'(scaled >> shift);
    end
    return table_bits;
  endfunction

  localparam logic [1023:0] EXP_TABLE = exp_table();

  // Stage 1: weights
  logic             s1_valid;
  logic [TAG_W-1:0] s1_tag;
  logic [7:0]       s1_base;
  logic [7:0]       s1_weight [8];

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag <= in_tag;
    s1_base <= in_base;
    for (int s = 0; s < 8; s++) begin
      s1_weight[s] <= EXP_TABLE[in_levels[7*s +: 7]*8 +: 8];
    end
  end

  // Stage 2: partial sums by slot bit
  logic             s2_valid;
  logic [TAG_W-1:0] s2_tag;
  logic [7:0]       s2_base;
  logic [9:0]       s2_odd;
  logic [9:0]       s2_even;
  logic [9:0]       s2_twos;
  logic [9:0]       s2_fours;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_tag <= s1_tag;
    s2_base <= s1_base;
    s2_odd <= 10'(s1_weight[1]) + 10'(s1_weight[3]) + 10'(s1_weight[5]) + 10'(s1_weight[7]);
    s2_even <= 10'(s1_weight[0]) + 10'(s1_weight[2]) + 10'(s1_weight[4]) + 10'(s1_weight[6]);
    s2_twos <= 10'(s1_weight[2]) + 10'(s1_weight[3]) + 10'(s1_weight[6]) + 10'(s1_weight[7]);
    s2_fours <= 10'(s1_weight[4]) + 10'(s1_weight[5]) + 10'(s1_weight[6]) + 10'(s1_weight[7]);
  end

  // Stage 3: W, and 32 N + W in carry-save form, which cuts the three-operand
  // sum of N in two. 32 N + W is twice the dividend plus the bit that
  // floor(W / 2) drops, and below 2^18.
  logic             s3_valid;
  logic [TAG_W-1:0] s3_tag;
  logic [7:0]       s3_base;
  logic [10:0]      s3_total;
  logic [17:0]      s3_sum;
  logic [17:0]      s3_carry;
  logic [17:0]      terms [5];
  logic [17:0]      first_sum;
  logic [17:0]      first_carry;
  logic [17:0]      second_sum;
  logic [17:0]      second_carry;

  assign terms[0] = 18'(s2_odd);
  assign terms[1] = 18'(s2_even);
  assign terms[2] = {3'b0, s2_odd, 5'b0};
  assign terms[3] = {2'b0, s2_twos, 6'b0};
  assign terms[4] = {1'b0, s2_fours, 7'b0};

  // Three rows of full adders
  assign first_sum = terms[0] ^ terms[1] ^ terms[2];
  assign first_carry = {(terms[0] & terms[1]) | (terms[0] & terms[2]) | (terms[1] & terms[2]), 1'b0};
  assign second_sum = first_sum ^ first_carry ^ terms[3];
  assign second_carry = {(first_sum & first_carry) | (first_sum & terms[3]) | (first_carry & terms[3]), 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_tag <= s2_tag;
    s3_base <= s2_base;
    s3_total <= 11'(s2_odd) + 11'(s2_even);
    s3_sum <= second_sum ^ second_carry ^ terms[4];
    s3_carry <= {(second_sum & second_carry) | (second_sum & terms[4]) | (second_carry & terms[4]), 1'b0};
  end

  // Stage 4: dividend 16 N + floor(W / 2), below 2^17 because N <= 7 W
  logic             s4_valid;
  logic [TAG_W-1:0] s4_tag;
  logic [7:0]       s4_base;
  logic [10:0]      s4_total;
  logic [17:0]      s4_dividend;
  logic [17:0]      doubled;

  assign doubled = s3_sum + s3_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_tag <= s3_tag;
    s4_base <= s3_base;
    s4_total <= s3_total;
    s4_dividend <= {1'b0, doubled[17:1]};
  end

  // Stages 5 to 11: restoring division, one quotient bit a stage. The
  // remainder stays below 2 W << i, so step i compares 12 bits only.
  logic             div_valid [STEPS+1];
  logic [TAG_W-1:0] div_tag [STEPS+1];
  logic [7:0]       div_base [STEPS+1];
  logic [10:0]      div_total [STEPS+1];
  logic [17:0]      div_rest [STEPS+1];
  logic [6:0]       div_quotient [STEPS+1];

  assign div_valid[0] = s4_valid;
  assign div_tag[0] = s4_tag;
  assign div_base[0] = s4_base;
  assign div_total[0] = s4_total;
  assign div_rest[0] = s4_dividend;
  assign div_quotient[0] = '0;

  for (genvar k = 0; k < STEPS; k++) begin : g_step
    localparam int BIT = STEPS - 1 - k;
    logic [11:0] window;
    logic [12:0] difference;
    logic        fits;

    assign window = div_rest[k][BIT+11:BIT];
    assign difference = {1'b0, window} - {2'b0, div_total[k]};
    assign fits = ~difference[12];

    always_ff @(posedge clk) begin
      if (reset) begin
        div_valid[k+1] <= 1'b0;
      end else begin
        div_valid[k+1] <= div_valid[k];
      end
    end

    always_ff @(posedge clk) begin
      div_tag[k+1] <= div_tag[k];
      div_base[k+1] <= div_base[k];
      div_total[k+1] <= div_total[k];
      div_rest[k+1] <= div_rest[k];
      if (fits) begin
        div_rest[k+1][BIT+11:BIT] <= difference[11:0];
      end
      div_quotient[k+1] <= div_quotient[k];
      div_quotient[k+1][BIT] <= fits;
    end
  end

  // Stage 12: D = 16 b - 64 + q, clamped
  logic [13:0] offset;

  assign offset = {2'b0, div_base[STEPS], 4'b0} + 14'(div_quotient[STEPS]) - 14'd64;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= div_valid[STEPS];
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= div_tag[STEPS];
    if (offset[13]) begin
      out_disparity <= '0;
    end else if (offset[12]) begin
      out_disparity <= '1;
    end else begin
      out_disparity <= offset[11:0];
    end
  end

endmodule
