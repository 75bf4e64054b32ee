// Row buffer: eight slot banks of three 256x64 macros. Each cycle one access
// is granted per macro position, in the order pair write, base write, gather
// read, base read. A gather read that meets a write on its macro position is
// refused and the sequencer repeats it; a base read waits for a free cycle.
// A gather read clocks only the banks that hold a slot some lane takes.
module cva_tile_rowbuf
  import cva_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Pixel writer
  input  logic          pair_write,
  input  logic [1:0]    pair_macro,
  input  logic [7:0]    pair_address,
  input  logic [511:0]  pair_data,
  input  logic          base_write,
  input  logic [1:0]    base_write_bank,
  input  logic [1:0]    base_write_macro,
  input  logic [7:0]    base_write_address,
  input  logic [63:0]   base_write_data,

  // Gather
  input  logic          gather_request,
  input  logic [1:0]    gather_macro,
  input  logic [7:0]    gather_address,
  input  logic [SLOTS-1:0]  gather_banks,
  input  logic          gather_issue,
  output logic          gather_blocked,

  // Base window
  input  logic          base_request,
  input  logic [1:0]    base_macro,
  input  logic [7:0]    base_address,
  input  logic [3:0]    base_banks,
  output logic          base_grant,

  // Read data of bank b, macro m at 64*(3b+m)
  output logic [1535:0] read_data
);

  localparam int BANKS = SLOTS;
  localparam int MACROS = 3;

  logic                  gather_read;
  logic [MACROS-1:0]     pair_hit;
  logic [MACROS-1:0]     base_write_hit;
  logic [MACROS-1:0]     base_read_hit;
  logic [MACROS-1:0]     gather_hit;
  logic [7:0]            address_next [MACROS];
  logic [7:0]            address [MACROS];
  logic [BANKS*MACROS-1:0] enable_next;
  logic [BANKS*MACROS-1:0] write_next;
  logic [BANKS*MACROS-1:0] enable;
  logic [BANKS*MACROS-1:0] write;
  logic [3:0]            base_select;

  // Arbitration
  assign gather_read = gather_request & gather_issue;
  assign gather_blocked = gather_request &
                          ((pair_write & (pair_macro == gather_macro)) |
                           (base_write & (base_write_macro == gather_macro)));
  assign base_grant = base_request &
                      ~(pair_write & (pair_macro == base_macro)) &
                      ~(base_write & (base_write_macro == base_macro)) &
                      ~(gather_read & (gather_macro == base_macro));

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      pair_hit[m] = pair_write & (pair_macro == 2'(m));
      base_write_hit[m] = base_write & (base_write_macro == 2'(m));
      base_read_hit[m] = base_grant & (base_macro == 2'(m));
      gather_hit[m] = gather_read & (gather_macro == 2'(m));
      if (pair_hit[m]) begin
        address_next[m] = pair_address;
      end else if (base_write_hit[m]) begin
        address_next[m] = base_write_address;
      end else if (base_read_hit[m]) begin
        address_next[m] = base_address;
      end else begin
        address_next[m] = gather_address;
      end
      for (int b = 0; b < BANKS; b++) begin
        // Base words live in banks 0 to 3 only, so banks 4 to 7 never take
        // a base write, which would only clock them for nothing.
        enable_next[MACROS*b+m] = pair_hit[m] | (gather_hit[m] & gather_banks[b]) |
                                  (base_write_hit[m] & (b < 4) & (base_write_bank == 2'(b))) |
                                  (base_read_hit[m] & (b < 4) & base_banks[b%4]);
        write_next[MACROS*b+m] = pair_hit[m] |
                                 (base_write_hit[m] & (b < 4) & (base_write_bank == 2'(b)));
      end
    end
  end

  // Macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      write <= '0;
      base_select <= '0;
    end else begin
      enable <= enable_next;
      write <= write_next;
      for (int b = 0; b < 4; b++) begin
        base_select[b] <= base_write & (base_write_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      address[m] <= address_next[m];
    end
  end

  // Slot banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [63:0] write_data;

    if (b < 4) begin : g_base
      assign write_data = base_select[b] ? base_write_data : pair_data[64*b +: 64];
    end else begin : g_pair
      assign write_data = pair_data[64*b +: 64];
    end

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      cva_sram_256x64 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (enable[MACROS*b+m]),
        .we      (write[MACROS*b+m]),
        .addr    (address[m]),
        .wdata   (write_data),
        .rdata   (read_data[64*(MACROS*b+m) +: 64])
      );
    end
  end

endmodule
