// Cost port registers. The port is a skid buffer whose cost_ready is a flop,
// so both data registers sit at the pins. The stage also counts the pass's
// words, tags each with its strip and strip-edge flags, and closes the port
// once the pass has taken H x 1280 words.
module cva_cost_input
  import cva_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                pass_open,
  input  logic [ROWS_W-1:0]   rows,
  input  logic                cost_valid,
  input  logic [COST_W-1:0]   cost_data,
  output logic                cost_ready,
  output logic                out_valid,
  output logic [COST_W+3:0]   out_data,
  input  logic                out_ready
);

  localparam int WIDTH = COST_W + 4;

  logic              open;
  logic [8:0]        column;
  logic [1:0]        strip;
  logic [ROWS_W-1:0] row;
  logic              strip_first;
  logic              strip_last;
  logic              row_last;
  logic              pass_last;
  logic [WIDTH-1:0]  labelled;

  logic              main_valid;
  logic              skid_valid;
  logic [WIDTH-1:0]  main_data;
  logic [WIDTH-1:0]  skid_data;
  logic              take;
  logic              main_free;
  logic              load_main;
  logic              load_skid;
  logic              skid_valid_next;
  logic              open_next;
  logic              main_clk;
  logic              skid_clk;

  // Position of the next word
  assign strip_first = column == 9'd0;
  assign strip_last = column == 9'(STRIP_COLS - 1);
  assign pass_last = row_last & strip_last & (strip == 2'd3);
  assign labelled = {strip_last, strip_first, strip, cost_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      column <= '0;
      strip <= '0;
      row <= '0;
      row_last <= 1'b0;
    end else if (pass_open) begin
      column <= '0;
      strip <= '0;
      row <= '0;
      row_last <= rows == ROWS_W'(1);
    end else if (take) begin
      column <= strip_last ? 9'd0 : column + 9'd1;
      if (strip_last) begin
        strip <= strip + 2'd1;
      end
      if (strip_last & (strip == 2'd3)) begin
        row <= row + ROWS_W'(1);
        row_last <= row + ROWS_W'(2) == rows;
      end
    end
  end

  // Handshake
  assign take = cost_valid & cost_ready;
  assign main_free = ~main_valid | out_ready;
  assign load_main = main_free & (skid_valid | take);
  assign load_skid = take & ~main_free;
  assign skid_valid_next = (skid_valid & ~main_free) | load_skid;
  assign open_next = pass_open | (open & ~(take & pass_last));

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      cost_ready <= 1'b0;
    end else begin
      open <= open_next;
      main_valid <= ~main_free | skid_valid | take;
      skid_valid <= skid_valid_next;
      cost_ready <= open_next & ~skid_valid_next;
    end
  end

  // Data registers at the pins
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
    main_data <= skid_valid ? skid_data : labelled;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= labelled;
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
