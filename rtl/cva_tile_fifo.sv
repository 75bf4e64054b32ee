// Result FIFO of four pixels ahead of the result port register. The
// sequencer reserves an entry when a pixel's first token is issued, so a
// pixel in the lanes always has room, and frees it when the entry moves to
// the port register.
module cva_tile_fifo
  import cva_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Slot group results of the pixel at the tail
  input  logic                write,
  input  logic                write_group,
  input  logic [127:0]        write_data,
  input  logic [7:0]          write_base,

  // Entry reservation
  input  logic                reserve,
  output logic                credit_available,
  output logic                drained,

  // Result port
  output logic                res_valid,
  output logic [COST_W-1:0]   res_data,
  input  logic                res_ready
);

  localparam int DEPTH = 4;

  logic [COST_W-1:0] entry [DEPTH];
  logic [2:0]        write_pointer;
  logic [2:0]        read_pointer;
  logic [2:0]        reserve_pointer;
  logic              push;
  logic              stored;
  logic              pop;

  // Pointers carry a wrap bit. Occupancy and credit are pointer differences,
  // so res_ready, which arrives late from the top, steers only the read
  // pointer, the port register's load and res_valid.
  assign push = write & write_group;
  assign stored = write_pointer != read_pointer;
  assign pop = stored & (~res_valid | res_ready);
  assign credit_available = reserve_pointer != {~read_pointer[2], read_pointer[1:0]};
  assign drained = (reserve_pointer == read_pointer) & (~res_valid | res_ready);

  // Group 0 fills slots 0-3, group 1 slots 4-7 and the base
  always_ff @(posedge clk) begin
    if (write & ~write_group) begin
      entry[write_pointer[1:0]][127:0] <= write_data;
    end
    if (write & write_group) begin
      entry[write_pointer[1:0]][255:128] <= write_data;
      entry[write_pointer[1:0]][COST_W-1:BASE_LSB] <= write_base;
    end
    if (pop) begin
      res_data <= entry[read_pointer[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      reserve_pointer <= '0;
      res_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (reserve) begin
        reserve_pointer <= reserve_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      res_valid <= stored | (res_valid & ~res_ready);
    end
  end

endmodule
