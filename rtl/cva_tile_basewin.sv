// Base window: holds the bases of the 3x3 neighbourhood one pixel ahead of
// the gather and turns them into neighbour descriptors (macro, address, pair,
// zero and the base difference). Base words are fetched two at a time ahead
// for the three rows, and a descriptor is made while the previous pixel's
// descriptor for the same neighbour is still in use, so each is ready long
// before the sequencer reaches it.
module cva_tile_basewin
  import cva_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Row control
  input  logic          prepare,
  input  logic          fetch_enable,
  input  logic [1:0]    ring_slot,
  input  logic          top_row,
  input  logic          bottom_row,

  // Base word fetch
  output logic          base_request,
  output logic [1:0]    base_macro,
  output logic [7:0]    base_address,
  output logic [3:0]    base_banks,
  input  logic          base_grant,
  input  logic [767:0]  read_data,
  output logic          base_idle,

  // Window
  input  logic          window_shift,
  output logic          window_ready,

  // Descriptors
  input  logic [1:0]    select_row,
  input  logic [1:0]    select_column,
  input  logic          descriptor_shift,
  output logic [7:0]    neighbour_address,
  output logic [1:0]    neighbour_macro,
  output logic          neighbour_pair,
  output logic          neighbour_zero,
  output logic [4:0]    neighbour_delta,
  output logic          following_zero,

  // Base of the pixel whose last token is issued
  input  logic          result_base_load,
  output logic [7:0]    result_base
);

  typedef struct packed {
    logic [7:0] address;
    logic [1:0] macro;
    logic       pair;
    logic       zero;
    logic [4:0] delta;
  } descriptor_t;

  typedef struct packed {
    logic [1:0] macro;
    logic [5:0] offset;
    logic       pair;
  } column_t;

  // Ring rows of the neighbourhood
  logic [1:0]  row_slot [3];
  logic [7:0]  row_base [3];
  logic [2:0]  row_zero;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      row_slot[k] = ring_slot + 2'(k) - 2'd1;
      row_base[k] = 8'd54 * {6'd0, row_slot[k]};
    end
  end

  assign row_zero = {bottom_row, 1'b0, top_row};
  assign base_banks = (4'(~row_zero[0]) << row_slot[0]) |
                      (4'b0001 << row_slot[1]) |
                      (4'(~row_zero[2]) << row_slot[2]);

  // Fetch
  logic [5:0]  fetch_word;
  logic        fetch_arriving;
  logic        fetch_issued;
  logic [1:0]  issued_macro;
  logic [11:0] fetch_select [3];
  logic        head_valid;
  logic        tail_valid;
  logic [63:0] head [3];
  logic [63:0] tail [3];
  logic [63:0] fetched [3];

  cva_tile_basemap u_map (
    .word    (fetch_word),
    .macro   (base_macro),
    .address (base_address)
  );

  assign base_request = fetch_enable & ~tail_valid & ~fetch_issued & ~fetch_arriving &
                        (fetch_word <= 6'd40);
  assign base_idle = ~fetch_issued & ~fetch_arriving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_issued <= 1'b0;
      fetch_arriving <= 1'b0;
      fetch_word <= '0;
    end else begin
      fetch_issued <= base_grant;
      fetch_arriving <= fetch_issued;
      if (prepare) begin
        fetch_word <= '0;
      end else if (base_grant) begin
        fetch_word <= fetch_word + 6'd1;
      end
    end
  end

  // Read data of each row's bank at the sent macro, one-hot over bank 0-3 x macro
  always_ff @(posedge clk) begin
    if (base_grant) begin
      issued_macro <= base_macro;
    end
    for (int k = 0; k < 3; k++) begin
      fetch_select[k] <= 12'b1 << (4'd3 * {2'b00, row_slot[k]} + {2'b00, issued_macro});
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      fetched[k] = '0;
      for (int i = 0; i < 12; i++) begin
        fetched[k] = fetched[k] | ({64{fetch_select[k][i]}} & read_data[64*i +: 64]);
      end
    end
  end

  // Next column to enter the window
  logic [8:0]  next_column;
  column_t     next_info;
  logic        beyond;
  logic        pop;

  assign pop = window_shift & ~beyond & ((next_column[2:0] == 3'd7) | (next_column == 9'd321));
  assign window_ready = head_valid | beyond;

  // Word queue: head holds the next column, tail the following word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (prepare) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if ((pop | ~head_valid) & tail_valid) begin
        head_valid <= 1'b1;
        tail_valid <= 1'b0;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      if (fetch_arriving) begin
        tail_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if ((pop | ~head_valid) & tail_valid) begin
        head[k] <= tail[k];
      end
      if (fetch_arriving) begin
        tail[k] <= fetched[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_column <= '0;
      next_info <= '0;
      beyond <= 1'b0;
    end else if (prepare) begin
      next_column <= '0;
      next_info <= '0;
      beyond <= 1'b0;
    end else if (window_shift) begin
      next_column <= next_column + 9'd1;
      next_info.pair <= ~next_info.pair;
      if (next_info.pair) begin
        if (next_info.offset == 6'd53) begin
          next_info.offset <= '0;
          next_info.macro <= next_info.macro + 2'd1;
        end else begin
          next_info.offset <= next_info.offset + 6'd1;
        end
      end
      if (next_column == 9'd321) begin
        beyond <= 1'b1;
      end
    end
  end

  // Window of three rows by three columns, for the pixel after the one issuing
  logic [7:0]  window [3][3];
  column_t     column_info [3];

  always_ff @(posedge clk) begin
    if (window_shift) begin
      for (int k = 0; k < 3; k++) begin
        window[k][0] <= window[k][1];
        window[k][1] <= window[k][2];
        window[k][2] <= head[k][8*next_column[2:0] +: 8];
      end
      column_info[0] <= column_info[1];
      column_info[1] <= column_info[2];
      column_info[2] <= next_info;
    end
    if (result_base_load) begin
      result_base <= window[1][0];
    end
  end

  // Descriptor of the selected neighbour
  logic [7:0]  neighbour_base;
  logic [8:0]  difference;
  logic        far;
  column_t     selected_column;
  descriptor_t descriptor_next;
  descriptor_t descriptor [9];

  logic [7:0]  row_window [3];
  logic [7:0]  selected_row_base;
  logic        selected_row_zero;

  // Selects over three entries; code 3 never occurs
  always_comb begin
    case (select_row)
      2'd0: begin
        row_window = window[0];
        selected_row_base = row_base[0];
        selected_row_zero = row_zero[0];
      end
      2'd1: begin
        row_window = window[1];
        selected_row_base = row_base[1];
        selected_row_zero = row_zero[1];
      end
      default: begin
        row_window = window[2];
        selected_row_base = row_base[2];
        selected_row_zero = row_zero[2];
      end
    endcase
    case (select_column)
      2'd0: begin
        neighbour_base = row_window[0];
        selected_column = column_info[0];
      end
      2'd1: begin
        neighbour_base = row_window[1];
        selected_column = column_info[1];
      end
      default: begin
        neighbour_base = row_window[2];
        selected_column = column_info[2];
      end
    endcase
  end

  assign difference = {1'b0, window[1][1]} - {1'b0, neighbour_base};
  assign far = $signed(difference) > 9'sd8 || $signed(difference) < -9'sd8;

  always_ff @(posedge clk) begin
    descriptor_next.address <= selected_row_base + {2'b00, selected_column.offset};
    descriptor_next.macro <= selected_column.macro;
    descriptor_next.pair <= selected_column.pair;
    descriptor_next.zero <= selected_row_zero | far;
    descriptor_next.delta <= difference[4:0];
    if (descriptor_shift) begin
      for (int n = 0; n < 8; n++) begin
        descriptor[n] <= descriptor[n+1];
      end
      descriptor[8] <= descriptor_next;
    end
  end

  assign neighbour_address = descriptor[0].address;
  assign neighbour_macro = descriptor[0].macro;
  assign neighbour_pair = descriptor[0].pair;
  assign neighbour_zero = descriptor[0].zero;
  assign neighbour_delta = descriptor[0].delta;
  assign following_zero = descriptor[1].zero;

endmodule
