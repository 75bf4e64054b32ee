// Kernel bank: the current layer's macro is read one word a token, two taps
// ahead, into a shadow register; the next layer's macro takes the kernel
// port's writes. The two swap at the start of a pass. The active weights are
// held as radix-4 Booth digits, encoded from the shadow on their way in, so
// that the lanes' products only select and add.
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

  // Active weights as Booth digits, one copy per pair of lanes at CODE_W*c
  output logic [DIGIT_COPIES*CODE_W-1:0] digits
);

  logic        current;
  logic        read_returning;
  logic        read_odd;
  logic [63:0] read_data [2];
  logic [63:0] shadow [2];
  logic [127:0] shadow_pair;
  logic [CODE_W-1:0] codes;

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

  // Booth digits of weight k (byte k of the shadow pair). Digit j stands for
  // -2 b[2j+1] + b[2j] + b[2j-1], with b[-1] = 0; 111 is a plain zero.
  assign shadow_pair = {shadow[1], shadow[0]};

  always_comb begin
    for (int k = 0; k < CHANNELS * CHANNELS; k++) begin
      logic [7:0] weight;
      weight = shadow_pair[8*k +: 8];
      for (int j = 0; j < DIGITS; j++) begin
        logic high;
        logic middle;
        logic low;
        high = weight[2*j+1];
        middle = weight[2*j];
        low = (j == 0) ? 1'b0 : weight[2*j-1];
        codes[DIGIT_W*(DIGITS*k+j) + 0] = middle ^ low;
        codes[DIGIT_W*(DIGITS*k+j) + 1] = (high & ~middle & ~low) | (~high & middle & low);
        codes[DIGIT_W*(DIGITS*k+j) + 2] = high & ~(middle & low);
      end
    end
  end

  // Word 2t+g of a tap lands in shadow g. The active digits are copied per
  // pair of lanes, so that each copy drives the multipliers of two lanes
  // only. A copy per lane would cost about 110 um2 more, which the tile's
  // outline does not have.
  always_ff @(posedge clk) begin
    if (read_returning) begin
      shadow[read_odd] <= read_data[current];
    end
    if (weight_load) begin
      for (int c = 0; c < DIGIT_COPIES; c++) begin
        digits[CODE_W*c +: CODE_W] <= codes;
      end
    end
  end

endmodule
