// Kernel bank: the current layer's macro is read one word a token, two taps
// ahead, into a shadow register; the next layer's macro takes the kernel
// port's writes. The two swap at the start of a pass.
module cva_tile_kernel
  import cva_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   swap,

  // Kernel port register
  input  logic                   write_valid,
  input  logic [KERN_ADDR_W-1:0] write_address,
  input  logic [63:0]            write_data,

  // Read at the macro inputs
  input  logic                   read,
  input  logic [KERN_ADDR_W-1:0] read_address,

  // Token with group 0 at the read data: its tap's weights become active
  input  logic                   weight_load,

  // Active weights, one copy per lane at 128l
  output logic [LANES*128-1:0]   weights
);

  logic        current;
  logic        read_returning;
  logic        read_odd;
  logic [63:0] read_data [2];
  logic [63:0] shadow [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      if (swap) begin
        current <= ~current;
      end
      read_returning <= read;
    end
    read_odd <= read_address[0];
  end

  for (genvar x = 0; x < 2; x++) begin : g_macro
    logic selected;

    assign selected = current == 1'(x);

    cva_sram_128x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (selected ? read : write_valid),
      .we      (~selected & write_valid),
      .addr    ({1'b0, selected ? read_address : write_address}),
      .wdata   (write_data),
      .rdata   (read_data[x])
    );
  end

  // Word 2t+g of a tap lands in shadow g. The active weights are copied per
  // lane so that each copy drives only its own lane's multipliers.
  always_ff @(posedge clk) begin
    if (read_returning) begin
      shadow[read_odd] <= read_data[current];
    end
    if (weight_load) begin
      for (int l = 0; l < LANES; l++) begin
        weights[128*l +: 128] <= {shadow[1], shadow[0]};
      end
    end
  end

endmodule
