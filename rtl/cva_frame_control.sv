// Frame sequencer. A START captures the configuration and sends layer 0 of
// the held set to the tiles. Each pass then waits for the kernel bus and the
// tiles to be idle, starts the tiles, opens the cost port and, unless it is
// the last pass, sends the next layer. A pass ends when its last result has
// been taken at out_, and the frame ends with the last pass. busy is a
// register of its own, not a decode of the state, because the fabric samples
// it through a synchronizer and a decode could glitch between two states.
module cva_frame_control
  import cva_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic [ROWS_W-1:0]  start_rows,
  input  logic [2:0]         start_passes,
  input  logic               start_set,
  input  logic [19:0]        start_shifts,
  input  logic               broadcast_busy,
  input  logic [STRIPS-1:0]  tiles_busy,
  input  logic               pass_end_taken,
  output logic               busy,
  output logic               held_set,
  output logic [ROWS_W-1:0]  rows,
  output logic               broadcast_start,
  output logic [1:0]         broadcast_layer,
  output logic               tile_start,
  output logic [SHIFT_W-1:0] tile_shift,
  output logic               pass_open,
  output logic               last_pass
);

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    RUN
  } state_t;

  state_t       state;
  logic [1:0]   pass;
  logic [1:0]   pass_final;
  logic [19:0]  shifts;
  logic         ready_to_start;

  assign ready_to_start = ~broadcast_start & ~broadcast_busy & (tiles_busy == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      busy <= 1'b0;
      pass <= '0;
      broadcast_start <= 1'b0;
      tile_start <= 1'b0;
      pass_open <= 1'b0;
      last_pass <= 1'b0;
    end else begin
      broadcast_start <= 1'b0;
      tile_start <= 1'b0;
      pass_open <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ARM;
            busy <= 1'b1;
            pass <= '0;
            broadcast_start <= 1'b1;
          end
        end
        ARM: begin
          if (ready_to_start) begin
            state <= RUN;
            tile_start <= 1'b1;
            pass_open <= 1'b1;
            last_pass <= pass == pass_final;
          end
        end
        default: begin
          if (tile_start & ~last_pass) begin
            broadcast_start <= 1'b1;
          end
          if (pass_end_taken) begin
            state <= last_pass ? IDLE : ARM;
            busy <= ~last_pass;
            pass <= pass + 2'd1;
            last_pass <= 1'b0;
          end
        end
      endcase
    end
  end

  // Frame configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      rows <= '0;
      pass_final <= '0;
      held_set <= 1'b0;
      shifts <= '0;
    end else if (state == IDLE & start) begin
      rows <= start_rows;
      pass_final <= 2'(start_passes - 3'd1);
      held_set <= start_set;
      shifts <= start_shifts;
    end
  end

  assign broadcast_layer = state == RUN ? pass + 2'd1 : 2'd0;
  assign tile_shift = shifts[SHIFT_W*pass +: SHIFT_W];

endmodule
