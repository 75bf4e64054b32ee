// Register stage with a skid entry. in_ready comes straight from a flop, so
// the ready path never spans more than one stage. Both data registers sit
// behind clock gates, so their load enables drive one gate each.
module cva_pipe_stage #(
  parameter int WIDTH = 264
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             main_valid;
  logic             skid_valid;
  logic             ready_q;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             main_free;
  logic             load_main;
  logic             load_skid;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  // Handshake
  assign take = in_valid & ready_q;
  assign main_free = ~main_valid | out_ready;
  assign load_main = main_free & (skid_valid | take);
  assign load_skid = take & ~main_free;
  assign skid_valid_next = (skid_valid & ~main_free) | load_skid;

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      main_valid <= ~main_free | skid_valid | take;
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next;
    end
  end

  // Data registers
  cva_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (load_main),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  cva_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (load_skid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
