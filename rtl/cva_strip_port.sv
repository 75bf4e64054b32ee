// Control registers at one tile's ports: its reset, the kernel bus, the pass
// start and the busy flag, so that every tile port is registered on our side.
module cva_strip_port
  import cva_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   kern_in_valid,
  input  logic [KERN_ADDR_W-1:0] kern_in_addr,
  input  logic [63:0]            kern_in_data,
  input  logic                   start_in,
  input  logic [ROWS_W-1:0]      rows_in,
  input  logic [SHIFT_W-1:0]     shift_in,
  output logic                   busy_out,
  output logic                   tile_rst_n,
  output logic                   kern_valid,
  output logic [KERN_ADDR_W-1:0] kern_addr,
  output logic [63:0]            kern_data,
  output logic                   ctl_start,
  output logic [ROWS_W-1:0]      ctl_rows,
  output logic [SHIFT_W-1:0]     ctl_shift,
  input  logic                   ctl_busy
);

  always_ff @(posedge clk) begin
    tile_rst_n <= ~reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      kern_valid <= 1'b0;
      ctl_start <= 1'b0;
      busy_out <= 1'b0;
    end else begin
      kern_valid <= kern_in_valid;
      ctl_start <= start_in;
      busy_out <= ctl_busy;
    end
  end

  // Data loads only with its valid, and holds still in between
  always_ff @(posedge clk) begin
    if (kern_in_valid) begin
      kern_addr <= kern_in_addr;
      kern_data <= kern_in_data;
    end
    if (start_in) begin
      ctl_rows <= rows_in;
      ctl_shift <= shift_in;
    end
  end

endmodule
