// Output queue and port register. Each merged result waits in a four-entry
// queue while, on the last pass, the soft-argmin computes its disparity; the
// head leaves for the out_ register once its disparity is in. out_ready is
// used only here, at the port register, the read pointer and the count.
module cva_output
  import cva_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              last_pass,
  input  logic              in_valid,
  input  logic [COST_W+3:0] in_data,
  output logic              in_ready,
  output logic              out_valid,
  output logic [OUT_W-1:0]  out_data,
  input  logic              out_ready,
  output logic              pass_end_taken
);

  localparam int DEPTH = 4;
  localparam int PTR_W = 2;

  logic [COST_W+3:0] entry_data [DEPTH];
  logic [DISP_W-1:0] entry_disparity [DEPTH];
  logic [DEPTH-1:0]  entry_done;
  logic [PTR_W-1:0]  write_pointer;
  logic [PTR_W-1:0]  read_pointer;
  logic [PTR_W:0]    count;
  logic [PTR_W:0]    count_kept;
  logic [PTR_W:0]    count_less;
  logic              write;
  logic              head_ready;
  logic              load_out;
  logic              out_clk;
  logic              result_valid;
  logic [PTR_W-1:0]  result_tag;
  logic [DISP_W-1:0] result_disparity;
  logic [COST_W+3:0] head_data;
  logic [DISP_W-1:0] head_disparity;
  logic [55:0]       levels;

  assign write = in_valid & in_ready;
  assign head_ready = (count != '0) & (entry_done[read_pointer] | ~last_pass);
  assign load_out = head_ready & (~out_valid | out_ready);

  // The count is formed both ways ahead of load_out, so that out_ready, which
  // arrives late from its port, only selects between them.
  assign count_kept = count + (PTR_W+1)'(write);
  assign count_less = count_kept - (PTR_W+1)'(1);

  // Queue control
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      pass_end_taken <= 1'b0;
    end else begin
      write_pointer <= write_pointer + PTR_W'(write);
      read_pointer <= read_pointer + PTR_W'(load_out);
      count <= load_out ? count_less : count_kept;
      in_ready <= load_out ? count_less != (PTR_W+1)'(DEPTH) : count_kept != (PTR_W+1)'(DEPTH);
      out_valid <= load_out | (out_valid & ~out_ready);
      pass_end_taken <= out_valid & out_ready & out_data[PASS_END_BIT];
    end
  end

  // Queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic              entry_write;
    logic              entry_result;
    logic [COST_W+3:0] stored;

    assign entry_write = write & (write_pointer == PTR_W'(i));
    assign entry_result = result_valid & (result_tag == PTR_W'(i));

    cva_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign entry_data[i] = stored;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_done[i] <= 1'b0;
      end else if (entry_write) begin
        entry_done[i] <= 1'b0;
      end else if (entry_result) begin
        entry_done[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (entry_result) begin
        entry_disparity[i] <= result_disparity;
      end
    end
  end

  // Channel 0 of each slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_level
    assign levels[7*s +: 7] = in_data[32*s +: 7];
  end

  cva_softargmin #(
    .TAG_W (PTR_W)
  ) u_softargmin (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (write & last_pass),
    .in_tag        (write_pointer),
    .in_levels     (levels),
    .in_base       (in_data[BASE_LSB +: 8]),
    .out_valid     (result_valid),
    .out_tag       (result_tag),
    .out_disparity (result_disparity)
  );

  // Port register
  assign head_data = entry_data[read_pointer];
  assign head_disparity = last_pass ? entry_disparity[read_pointer] : '0;

  cva_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= {head_data[COST_W+3:COST_W], head_disparity, head_data[COST_W-1:0]};
  end

endmodule
