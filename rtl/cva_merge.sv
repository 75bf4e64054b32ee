// Output merge. For each column i of a row it takes strip 0 and 1 from the
// west bus (already in that order) and then strips 2 and 3, and tags each
// result with its strip, the row end and the pass end.
module cva_merge
  import cva_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [ROWS_W-1:0]   rows,
  input  logic                west_valid,
  input  logic [COST_W-1:0]   west_data,
  output logic                west_ready,
  input  logic                east_a_valid,
  input  logic [COST_W-1:0]   east_a_data,
  output logic                east_a_ready,
  input  logic                east_b_valid,
  input  logic [COST_W-1:0]   east_b_data,
  output logic                east_b_ready,
  output logic                out_valid,
  output logic [COST_W+3:0]   out_data,
  input  logic                out_ready
);

  logic [1:0]        turn;
  logic [8:0]        column;
  logic [ROWS_W-1:0] row;
  logic              column_last;
  logic              row_end;
  logic              pass_end;
  logic              pick_valid;
  logic [COST_W-1:0] pick_data;
  logic              stage_ready;
  logic              step;

  // Source by turn
  always_comb begin
    case (turn)
      2'd2: begin
        pick_valid = east_a_valid;
        pick_data = east_a_data;
      end
      2'd3: begin
        pick_valid = east_b_valid;
        pick_data = east_b_data;
      end
      default: begin
        pick_valid = west_valid;
        pick_data = west_data;
      end
    endcase
  end

  assign west_ready = stage_ready & ~turn[1];
  assign east_a_ready = stage_ready & (turn == 2'd2);
  assign east_b_ready = stage_ready & (turn == 2'd3);
  assign step = pick_valid & stage_ready;

  // Position in the pass
  assign column_last = column == 9'(STRIP_COLS - 1);
  assign row_end = column_last & (turn == 2'd3);
  assign pass_end = row_end & (row == rows - ROWS_W'(1));

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= '0;
      column <= '0;
      row <= '0;
    end else if (step) begin
      turn <= turn + 2'd1;
      if (turn == 2'd3) begin
        column <= column_last ? 9'd0 : column + 9'd1;
      end
      if (row_end) begin
        row <= pass_end ? '0 : row + ROWS_W'(1);
      end
    end
  end

  cva_pipe_stage #(
    .WIDTH (COST_W + 4)
  ) u_stage (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (pick_valid),
    .in_data   ({pass_end, row_end, turn, pick_data}),
    .in_ready  (stage_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

endmodule
