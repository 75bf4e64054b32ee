// Sequencer: runs a pass row by row. Before each row it waits for the rows it
// needs, fetches their first base words and fills the neighbour descriptors.
// In a row each pixel is 54 tokens (27 taps, tap outer, then two slot
// groups), one a cycle unless the gather is refused its macro, the result
// FIFO is full or the next bases are late.
module cva_tile_seq
  import cva_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Control port register
  input  logic                start,
  input  logic [ROWS_W-1:0]   start_rows,
  output logic                pass_start,
  output logic                busy,

  // Pixel writer
  input  logic                rows_ready,
  output logic                row_advance,

  // Result FIFO
  input  logic                credit_available,
  input  logic                drained,
  output logic                pixel_start,

  // Base window
  input  logic                base_idle,
  input  logic                window_ready,
  input  logic [7:0]          neighbour_address,
  input  logic [1:0]          neighbour_macro,
  input  logic                neighbour_pair,
  input  logic                neighbour_zero,
  input  logic [4:0]          neighbour_delta,
  input  logic                following_zero,
  output logic                row_prepare,
  output logic                fetch_enable,
  output logic                window_shift,
  output logic                descriptor_shift,
  output logic                result_base_load,
  output logic [1:0]          select_row,
  output logic [1:0]          select_column,
  output logic [1:0]          ring_slot,
  output logic                top_row,
  output logic                bottom_row,

  // Row buffer
  output logic                gather_request,
  output logic [1:0]          gather_macro,
  output logic [7:0]          gather_address,
  output logic [SLOTS-1:0]    gather_banks,
  output logic                gather_issue,
  input  logic                gather_blocked,

  // Token at the macro inputs
  output logic                token_valid,
  output logic                token_group,
  output logic                token_first,
  output logic                token_last,
  output logic                token_zero,
  output logic [1:0]          token_macro,
  output logic                token_pair,
  output logic [4:0]          token_offset,
  output logic                kernel_read,
  output logic [KERN_ADDR_W-1:0] kernel_address
);

  typedef enum logic [2:0] {
    IDLE,
    PRIME,
    WAIT,
    LOAD,
    FILL,
    RUN,
    DONE
  } state_t;

  state_t            state;
  logic [ROWS_W-1:0] rows_left;
  logic [8:0]        pixels_left;
  logic              last_pixel;
  logic              group;
  logic [1:0]        tap_row;
  logic [1:0]        tap_column;
  logic [1:0]        tap_depth;
  logic [KERN_ADDR_W-1:0] kernel_counter;
  logic              prime_second;
  logic [1:0]        load_count;
  logic              filled;
  logic [3:0]        fill_count;

  logic              tap_start;
  logic              tap_end;
  logic              neighbour_end;
  logic              pixel_first;
  logic              pixel_last;
  logic              running;
  logic              filling;
  logic              fill_step;
  logic              token_ready;
  logic              issue;
  logic              prime;
  logic              pixel_shift;
  logic [4:0]        offset;
  logic              next_tap_zero;

  // Token position
  assign tap_start = (tap_row == 2'd0) & (tap_column == 2'd0) & (tap_depth == 2'd0);
  assign tap_end = (tap_row == 2'd2) & (tap_column == 2'd2) & (tap_depth == 2'd2);
  assign neighbour_end = (tap_depth == 2'd2) & group;
  assign pixel_first = tap_start & ~group;
  assign pixel_last = tap_end & group;

  // Issue
  assign running = state == RUN;
  assign filling = state == FILL;
  assign fill_step = filling & (fill_count <= 4'd8);
  assign prime = state == PRIME;
  assign token_ready = running &
                       (~pixel_first | credit_available) &
                       (~pixel_last | last_pixel | window_ready);
  assign gather_request = running & ~neighbour_zero;
  assign gather_macro = neighbour_macro;
  assign gather_address = neighbour_address;
  assign issue = token_ready & ~gather_blocked;
  assign gather_issue = issue;

  // Slot offset of the token; lane l takes slot offset + l, so only the
  // banks from offset to offset + 3 are read
  assign offset = neighbour_delta + {3'b000, tap_depth} + {2'b00, group, 2'b00} - 5'd1;

  always_comb begin
    for (int b = 0; b < SLOTS; b++) begin
      gather_banks[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        gather_banks[b] = gather_banks[b] | (offset == 5'(b - l));
      end
    end
  end

  // The kernel words read now belong to the next tap. A tap whose neighbour
  // is zero multiplies zero operands, so its words are not read and the
  // stale shadow stands in. Across a pixel's last tap the next descriptor
  // may belong to a row not yet filled, so those words are always read.
  assign next_tap_zero = (tap_depth == 2'd2) ? following_zero & ~tap_end : neighbour_zero;

  // Unit controls
  assign pass_start = start & (state == IDLE);
  assign row_prepare = (state == WAIT) & rows_ready & base_idle;
  assign fetch_enable = (state == LOAD) | filling | running;
  assign window_shift = pixel_shift | ((state == LOAD) & window_ready);
  assign descriptor_shift = (issue & neighbour_end) | (filling & (fill_count != 4'd0));
  assign result_base_load = issue & pixel_last;
  assign pixel_start = issue & pixel_first;
  assign row_advance = issue & pixel_last & last_pixel;
  assign select_row = tap_row;
  assign select_column = tap_column;

  // Tap counters; the fill walks the nine neighbours once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= 1'b0;
      tap_row <= '0;
      tap_column <= '0;
      tap_depth <= '0;
    end else if (pass_start) begin
      group <= 1'b0;
      tap_row <= '0;
      tap_column <= '0;
      tap_depth <= '0;
    end else if (issue | fill_step) begin
      if (issue) begin
        group <= ~group;
      end
      if (issue & group) begin
        tap_depth <= neighbour_end ? 2'd0 : tap_depth + 2'd1;
      end
      if ((issue & neighbour_end) | fill_step) begin
        if (tap_column == 2'd2) begin
          tap_column <= '0;
          tap_row <= (tap_row == 2'd2) ? 2'd0 : tap_row + 2'd1;
        end else begin
          tap_column <= tap_column + 2'd1;
        end
      end
    end
  end

  // Kernel word two taps ahead, 54 words a layer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kernel_counter <= '0;
    end else if (pass_start) begin
      kernel_counter <= '0;
    end else if (issue | prime) begin
      kernel_counter <= (kernel_counter == 6'(KERN_WORDS - 1)) ? '0 : kernel_counter + 6'd1;
    end
  end

  // Pass, rows and row preparation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      rows_left <= '0;
      ring_slot <= '0;
      top_row <= 1'b0;
      bottom_row <= 1'b0;
      pixels_left <= '0;
      last_pixel <= 1'b0;
      prime_second <= 1'b0;
      load_count <= '0;
      filled <= 1'b0;
      fill_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PRIME;
            busy <= 1'b1;
            rows_left <= start_rows;
            ring_slot <= '0;
            top_row <= 1'b1;
            bottom_row <= start_rows == 10'd1;
            prime_second <= 1'b0;
          end
        end
        PRIME: begin
          prime_second <= 1'b1;
          if (prime_second) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (row_prepare) begin
            state <= LOAD;
            load_count <= '0;
            filled <= 1'b0;
            pixels_left <= 9'(STRIP_COLS);
            last_pixel <= 1'b0;
          end
        end
        LOAD: begin
          if (window_ready) begin
            load_count <= load_count + 2'd1;
            if (filled) begin
              state <= RUN;
            end else if (load_count == 2'd2) begin
              state <= FILL;
              fill_count <= '0;
            end
          end
        end
        FILL: begin
          fill_count <= fill_count + 4'd1;
          if (fill_count == 4'd9) begin
            state <= LOAD;
            filled <= 1'b1;
          end
        end
        RUN: begin
          if (issue & pixel_last) begin
            pixels_left <= pixels_left - 9'd1;
            last_pixel <= pixels_left == 9'd2;
            if (last_pixel) begin
              rows_left <= rows_left - 1'b1;
              ring_slot <= ring_slot + 2'd1;
              top_row <= 1'b0;
              bottom_row <= rows_left == 10'd2;
              state <= (rows_left == 10'd1) ? DONE : WAIT;
            end
          end
        end
        DONE: begin
          if (drained) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The window moves on one cycle after a pixel's last token, which keeps
  // the issue decision off the window and word-queue enables. The descriptor
  // made from the old window in that cycle is made again before it is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_shift <= 1'b0;
    end else begin
      pixel_shift <= issue & pixel_last & ~last_pixel;
    end
  end

  // Token registers at the macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      kernel_read <= 1'b0;
    end else begin
      token_valid <= issue;
      kernel_read <= (issue & ~next_tap_zero) | prime;
    end
    token_group <= group;
    token_first <= tap_start;
    token_last <= tap_end;
    token_zero <= neighbour_zero;
    token_macro <= neighbour_macro;
    token_pair <= neighbour_pair;
    token_offset <= offset;
    kernel_address <= kernel_counter;
  end

endmodule
