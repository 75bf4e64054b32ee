// Strip distributor. Each cost word gets a mask of the tiles that take it:
// its own strip's tile, plus the neighbour whose halo column it is. A zero
// pixel is inserted before column 0 (tile 0's column -1) and after column
// 1279 (tile 3's column 1280) of every row, so each tile sees 322 columns.
module cva_distributor
  import cva_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [COST_W+3:0]         in_data,
  output logic                      in_ready,
  output logic                      out_valid,
  output logic [STRIPS+COST_W-1:0]  out_data,
  input  logic                      out_ready
);

  logic [COST_W-1:0]        word;
  logic [1:0]               strip;
  logic                     strip_first;
  logic                     strip_last;
  logic                     row_first;
  logic                     row_last;
  logic                     lead_done;
  logic                     tail_pending;
  logic                     inject_lead;
  logic                     inject;
  logic [STRIPS-1:0]        own;
  logic [STRIPS-1:0]        mask;
  logic [STRIPS-1:0]        zero_mask;
  logic                     stage_valid;
  logic [STRIPS+COST_W-1:0] stage_data;
  logic                     stage_ready;

  assign word = in_data[COST_W-1:0];
  assign strip = in_data[COST_W+1:COST_W];
  assign strip_first = in_data[COST_W+2];
  assign strip_last = in_data[COST_W+3];
  assign row_first = strip_first & (strip == 2'd0);
  assign row_last = strip_last & (strip == 2'd3);

  // Target tiles
  assign own = STRIPS'(1) << strip;
  assign mask = own | (strip_first ? own >> 1 : '0) | (strip_last ? own << 1 : '0);

  // Zero columns
  assign inject_lead = in_valid & row_first & ~lead_done & ~tail_pending;
  assign inject = inject_lead | tail_pending;
  assign zero_mask = tail_pending ? 4'b1000 : 4'b0001;

  always_ff @(posedge clk) begin
    if (reset) begin
      lead_done <= 1'b0;
      tail_pending <= 1'b0;
    end else if (stage_ready) begin
      if (inject_lead) begin
        lead_done <= 1'b1;
      end else if (tail_pending) begin
        tail_pending <= 1'b0;
      end else if (in_valid) begin
        lead_done <= 1'b0;
        tail_pending <= row_last;
      end
    end
  end

  assign stage_valid = in_valid | inject;
  assign stage_data = inject ? {zero_mask, COST_W'(0)} : {mask, word};
  assign in_ready = stage_ready & ~inject;

  cva_pipe_stage #(
    .WIDTH (STRIPS + COST_W)
  ) u_stage (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (stage_valid),
    .in_data   (stage_data),
    .in_ready  (stage_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

endmodule
