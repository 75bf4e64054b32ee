// Core end of the command crossing from the fabric. The request is a
// four-phase handshake whose data the fabric holds. The core acts only on a
// request it has seen rise, so one left high across a core reset is never
// performed twice. The acknowledge follows the action by eight cycles, more
// than one fabric period, so that the fabric's synchronized BUSY and HELD_SET
// already show a started frame when it sees the acknowledge.
module cva_core_link
  import cva_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        cmd_req,
  input  logic        cmd_kernel,
  input  logic [8:0]  cmd_address,
  input  logic [63:0] cmd_word,
  output logic        cmd_ack,
  output logic        reset_status,
  input  logic        frame_busy,
  output logic        start,
  output logic        write_valid,
  output logic        write_set,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_done
);

  typedef enum logic [1:0] {
    WAIT,
    WRITE,
    HOLD,
    ACK
  } state_t;

  state_t     state;
  logic       req_sync;
  logic [8:0] held_address;
  logic [63:0] held_word;
  logic       armed;
  logic [2:0] delay;
  logic [4:0] reset_count;

  cva_sync u_req_sync (
    .clk      (clk),
    .async_in (cmd_req),
    .sync_out (req_sync)
  );

  // Handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WAIT;
      armed <= 1'b0;
      delay <= '0;
      cmd_ack <= 1'b0;
    end else begin
      // Armed only once the reset state has been shown long enough for the
      // fabric to see it and drop any request it raised around the reset,
      // so that such a request is never taken after the fabric ended it
      // with ERROR.
      if (~req_sync & (reset_count == '0)) begin
        armed <= 1'b1;
      end
      case (state)
        WAIT: begin
          if (armed & req_sync) begin
            state <= cmd_kernel ? WRITE : HOLD;
          end
        end
        WRITE: begin
          if (write_done) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          delay <= delay + 3'd1;
          if (delay == 3'd7) begin
            state <= ACK;
            cmd_ack <= 1'b1;
          end
        end
        default: begin
          if (~req_sync) begin
            state <= WAIT;
            cmd_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Kernel word
  // The fabric's held data is copied into core registers when the request is
  // taken, so that the crossing ends on a register and not on the SRAM pins
  // at the far side of the kernel store.
  always_ff @(posedge clk) begin
    if ((state == WAIT) & req_sync) begin
      held_address <= cmd_address;
      held_word <= cmd_word;
    end
  end

  assign start = (state == WAIT) & armed & req_sync & ~cmd_kernel & ~frame_busy;
  assign write_valid = state == WRITE;
  assign write_set = held_address[8];
  assign write_address = held_address[7:0];
  assign write_data = held_word;

  // Reset state for the fabric, held for 31 cycles after the reset, so that
  // the fabric sees even a short core reset and has ended and dropped its
  // pending request before the core arms
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_count <= '1;
      reset_status <= 1'b1;
    end else begin
      reset_count <= reset_count - 5'(reset_count != '0);
      reset_status <= reset_count != '0;
    end
  end

endmodule
