// Pixel writer: pairs the incoming pixels into the slot banks and packs
// eight bases to a word. A pixel in the input register becomes half of a
// pair. The second pixel of a pair writes both into all eight banks in the
// next cycle, and a completed base word is written one cycle after that,
// so the two writes never share a cycle.
module cva_tile_writer
  import cva_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Pass control
  input  logic                pass_start,
  input  logic [ROWS_W-1:0]   pass_rows,
  input  logic                row_advance,
  output logic                rows_ready,

  // Input register and ready
  input  logic                in_valid,
  input  logic [COST_W-1:0]   in_data,
  output logic                pix_ready,

  // Pair write, issued in the cycle after it is requested here
  output logic                pair_write,
  output logic [1:0]          pair_macro,
  output logic [7:0]          pair_address,
  output logic [511:0]        pair_data,

  // Base write
  output logic                base_write,
  output logic [1:0]          base_write_bank,
  output logic [1:0]          base_write_macro,
  output logic [7:0]          base_write_address,
  output logic [63:0]         base_write_data
);

  logic                ready_delayed;
  logic                take;
  logic [8:0]          column;
  logic [1:0]          ring_slot;
  logic [7:0]          row_base;
  logic [ROWS_W-1:0]   rows_left;
  logic [1:0]          lead;
  logic [1:0]          region;
  logic [5:0]          pair_offset;
  logic [255:0]        pair_low;
  logic [255:0]        pair_high;
  logic [63:0]         base_collect;
  logic [63:0]         base_merged;
  logic [1:0]          map_macro;
  logic [7:0]          map_address;
  logic                row_end;
  logic                word_end;

  // Transfer seen at the port in the previous cycle
  assign take = in_valid & ready_delayed;
  assign row_end = column == 9'd321;
  assign word_end = (column[2:0] == 3'd7) | row_end;

  // Pair write of the pixel in the input register
  assign pair_write = take & column[0];
  assign pair_macro = region;
  assign pair_address = row_base + {2'b00, pair_offset};

  // Slot b of the pair: even column low, odd column high
  always_comb begin
    for (int b = 0; b < SLOTS; b++) begin
      pair_data[64*b +: 64] = {pair_high[32*b +: 32], pair_low[32*b +: 32]};
    end
  end

  // Base word with the new base merged in. Each byte has its own constant
  // select, because Yosys turns a variable part-select on the left into a
  // part-select with a negative start, which Verilator reads as bit 0.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      base_merged[8*b +: 8] = (column[2:0] == 3'(b)) ? in_data[COST_W-1:BASE_LSB]
                                                     : base_collect[8*b +: 8];
    end
  end

  cva_tile_basemap u_map (
    .word    (column[8:3]),
    .macro   (map_macro),
    .address (map_address)
  );

  // Pair and base data
  always_ff @(posedge clk) begin
    if (take & ~column[0]) begin
      pair_low <= in_data[255:0];
    end
    if (take & column[0]) begin
      pair_high <= in_data[255:0];
    end
    if (take) begin
      base_collect <= base_merged;
    end
    if (take & word_end) begin
      base_write_data <= base_merged;
      base_write_bank <= ring_slot;
      base_write_macro <= map_macro;
      base_write_address <= map_address;
    end
  end

  // Position of the pixel in the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      ring_slot <= '0;
      row_base <= '0;
      rows_left <= '0;
      region <= '0;
      pair_offset <= '0;
      base_write <= 1'b0;
    end else begin
      base_write <= take & word_end;
      if (pass_start) begin
        column <= '0;
        ring_slot <= '0;
        row_base <= '0;
        rows_left <= pass_rows;
        region <= '0;
        pair_offset <= '0;
      end else if (take) begin
        if (row_end) begin
          column <= '0;
          ring_slot <= ring_slot + 2'd1;
          row_base <= (ring_slot == 2'd3) ? 8'd0 : row_base + 8'd54;
          rows_left <= rows_left - 1'b1;
          region <= '0;
          pair_offset <= '0;
        end else begin
          column <= column + 9'd1;
          if (column[0]) begin
            if (pair_offset == 6'd53) begin
              region <= region + 2'd1;
              pair_offset <= '0;
            end else begin
              pair_offset <= pair_offset + 6'd1;
            end
          end
        end
      end
    end
  end

  // Rows written ahead of the row being computed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= '0;
    end else if (pass_start) begin
      lead <= '0;
    end else if ((take & row_end) & ~row_advance) begin
      lead <= lead + 2'd1;
    end else if (row_advance & ~(take & row_end)) begin
      lead <= lead - 2'd1;
    end
  end

  assign rows_ready = (lead >= 2'd2) | (rows_left == '0);

  // Ready for the next cycle. The pixel offered now may still be taken, and
  // the port decision is not seen here until the next cycle, so the check is
  // made for the pixel after it. A row may be written once the row four
  // above it in the ring has been read for the last time.
  logic [1:0] ahead;
  logic       wraps;
  logic       same_row_open;
  logic       next_row_open;

  assign ahead = {1'b0, take} + {1'b0, pix_ready};
  assign wraps = (column == 9'd321 & ahead != 2'd0) | (column == 9'd320 & ahead == 2'd2);
  assign same_row_open = (lead <= 2'd2) & (rows_left != '0);
  assign next_row_open = (lead <= 2'd1) & (rows_left > 10'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      ready_delayed <= pix_ready;
      pix_ready <= ~pass_start & (wraps ? next_row_open : same_row_open);
    end
  end

endmodule
