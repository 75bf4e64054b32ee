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
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        count;
  logic [2:0]        credit;
  logic              push;
  logic              pop;

  assign push = write & write_group;
  assign pop = (count != 3'd0) & (~res_valid | res_ready);
  assign credit_available = credit != 3'd0;
  assign drained = (credit == 3'(DEPTH)) & (~res_valid | res_ready);

  // Group 0 fills slots 0-3, group 1 slots 4-7 and the base
  always_ff @(posedge clk) begin
    if (write & ~write_group) begin
      entry[write_pointer][127:0] <= write_data;
    end
    if (write & write_group) begin
      entry[write_pointer][255:128] <= write_data;
      entry[write_pointer][COST_W-1:BASE_LSB] <= write_base;
    end
    if (pop) begin
      res_data <= entry[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 3'(DEPTH);
      res_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
      credit <= credit + {2'b00, pop} - {2'b00, reserve};
      res_valid <= pop | (res_valid & ~res_ready);
    end
  end

endmodule
