// Soft-argmin testbench: every result against the interface document's formula, in order
module cva_softargmin_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAG_W = 2;
  localparam int WORDS = 200000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [TAG_W-1:0] in_tag = '0;
  logic [55:0] in_levels = '0;
  logic [7:0] in_base = '0;
  logic out_valid;
  logic [TAG_W-1:0] out_tag;
  logic [11:0] out_disparity;

  cva_softargmin #(
    .TAG_W (TAG_W)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (in_valid),
    .in_tag        (in_tag),
    .in_levels     (in_levels),
    .in_base       (in_base),
    .out_valid     (out_valid),
    .out_tag       (out_tag),
    .out_disparity (out_disparity)
  );

  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // E[y] from the formula, in floating point
  int weight_of [128];

  initial begin
    for (int y = 0; y < 128; y++) begin
      weight_of[y] = int'($floor(255.0 * (2.0 ** (-real'(y) / 16.0)) + 0.5));
    end
  end

  function automatic int expected_disparity(input logic [55:0] levels, input logic [7:0] base);
    int total;
    int moment;
    int fraction;
    int disparity;
    total = 0;
    moment = 0;
    for (int s = 0; s < 8; s++) begin
      total += weight_of[levels[7*s +: 7]];
      moment += s * weight_of[levels[7*s +: 7]];
    end
    fraction = (16 * moment + total / 2) / total;
    disparity = 16 * int'(base) - 64 + fraction;
    if (disparity < 0) begin
      disparity = 0;
    end
    if (disparity > 4095) begin
      disparity = 4095;
    end
    return disparity;
  endfunction

  // Words: directed corners first, then random levels, often near one another
  int seed = 1;
  int sent = 0;
  int checked = 0;
  int errors = 0;
  int expected_tag [$];
  int expected_value [$];

  function automatic logic [55:0] word_levels(input int index);
    logic [55:0] levels;
    int centre;
    int level;
    case (index)
      0: levels = '0;
      1: levels = {8{7'd127}};
      2: levels = {{7{7'd127}}, 7'd0};
      3: levels = {7'd0, {7{7'd127}}};
      4: levels = {7'd0, {6{7'd127}}, 7'd0};
      5: levels = {{4{7'd127}}, {4{7'd0}}};
      default: begin
        centre = $urandom_range(0, 127);
        for (int s = 0; s < 8; s++) begin
          if ($urandom_range(0, 3) == 0) begin
            levels[7*s +: 7] = 7'($urandom_range(0, 127));
          end else begin
            level = centre + $urandom_range(0, 16);
            levels[7*s +: 7] = 7'(level > 127 ? 127 : level);
          end
        end
      end
    endcase
    return levels;
  endfunction

  function automatic logic [7:0] word_base(input int index);
    case (index % 7)
      0: return 8'd0;
      1: return 8'd255;
      2: return 8'd3;
      3: return 8'd4;
      default: return 8'($urandom_range(0, 255));
    endcase
  endfunction

  // Drive on the falling edge, with gaps of random length
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    reset = 1'b0;
    while (sent < WORDS) begin
      @(negedge clk);
      if (sent < 64 || $urandom_range(0, 2) != 0) begin
        in_valid = 1'b1;
        in_tag = TAG_W'(sent);
        in_levels = word_levels(sent);
        in_base = word_base(sent);
        expected_tag.push_back(int'(in_tag));
        expected_value.push_back(expected_disparity(in_levels, in_base));
        sent++;
      end else begin
        in_valid = 1'b0;
        in_levels = {$urandom, $urandom};
        in_base = 8'($urandom);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (40) @(negedge clk);
    if (expected_tag.size() != 0) begin
      $error("%0d results missing", expected_tag.size());
      errors++;
    end
    if (errors == 0 && checked == WORDS) begin
      $display("%0d results checked", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Results in the order of their words
  always @(posedge clk) begin
    if (!reset && out_valid) begin
      if (expected_tag.size() == 0) begin
        $error("a result with no word");
        errors++;
      end else begin
        if (int'(out_tag) != expected_tag[0] || int'(out_disparity) != expected_value[0]) begin
          if (errors < 10) begin
            $error("result %0d: tag %0d disparity %0d, expected tag %0d disparity %0d",
                   checked, out_tag, out_disparity, expected_tag[0], expected_value[0]);
          end
          errors++;
        end
        void'(expected_tag.pop_front());
        void'(expected_value.pop_front());
        checked++;
      end
    end
  end

endmodule
