// Pixel bus branch to a pair of tiles. A word moves on only when every
// destination in its mask can take it in the same cycle: the two tiles'
// pix_ registers and, where the bus goes on, the next stage.
module cva_pixel_fork
  import cva_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [COST_W-1:0] in_data,
  input  logic [1:0]        in_local,
  input  logic              in_onward,
  output logic              in_ready,
  output logic              onward_valid,
  input  logic              onward_ready,
  output logic              pix_a_valid,
  output logic [COST_W-1:0] pix_a_data,
  input  logic              pix_a_ready,
  output logic              pix_b_valid,
  output logic [COST_W-1:0] pix_b_data,
  input  logic              pix_b_ready
);

  logic free_a;
  logic free_b;
  logic go;
  logic load_a;
  logic load_b;
  logic a_clk;
  logic b_clk;

  assign free_a = ~pix_a_valid | pix_a_ready;
  assign free_b = ~pix_b_valid | pix_b_ready;
  assign go = (free_a | ~in_local[0]) & (free_b | ~in_local[1]) & (onward_ready | ~in_onward);
  assign in_ready = go;
  assign load_a = in_valid & go & in_local[0];
  assign load_b = in_valid & go & in_local[1];
  assign onward_valid = in_valid & go & in_onward;

  always_ff @(posedge clk) begin
    if (reset) begin
      pix_a_valid <= 1'b0;
      pix_b_valid <= 1'b0;
    end else begin
      pix_a_valid <= load_a | (pix_a_valid & ~pix_a_ready);
      pix_b_valid <= load_b | (pix_b_valid & ~pix_b_ready);
    end
  end

  // Tile port registers
  cva_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (load_a),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  cva_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (load_b),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge a_clk) begin
    pix_a_data <= in_data;
  end

  always_ff @(posedge b_clk) begin
    pix_b_data <= in_data;
  end

endmodule
