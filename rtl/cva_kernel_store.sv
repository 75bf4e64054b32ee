// Kernel store: one 256x64 SRAM per kernel set, word layer*64+word. The
// broadcast reads 54 words of one layer of the held set and sends them to all
// tiles. Host writes arrive one word at a time from the fabric crossing and
// wait for a free cycle if they meet a broadcast read on the same SRAM.
module cva_kernel_store
  import cva_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   write_valid,
  input  logic                   write_set,
  input  logic [7:0]             write_address,
  input  logic [63:0]            write_data,
  output logic                   write_done,
  input  logic                   broadcast_start,
  input  logic                   broadcast_set,
  input  logic [1:0]             broadcast_layer,
  output logic                   broadcast_busy,
  output logic                   kern_valid,
  output logic [KERN_ADDR_W-1:0] kern_addr,
  output logic [63:0]            kern_data
);

  logic                   reading;
  logic                   read_set;
  logic [1:0]             read_layer;
  logic [KERN_ADDR_W-1:0] read_word;
  logic                   data_valid;
  logic                   data_set;
  logic [KERN_ADDR_W-1:0] data_word;
  logic                   write_go;
  logic [63:0]            read_data [2];

  // Broadcast read sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_word <= '0;
      data_valid <= 1'b0;
      kern_valid <= 1'b0;
    end else begin
      if (broadcast_start) begin
        reading <= 1'b1;
        read_word <= '0;
      end else if (reading) begin
        reading <= read_word != KERN_ADDR_W'(KERN_WORDS - 1);
        read_word <= read_word + KERN_ADDR_W'(1);
      end
      data_valid <= reading;
      kern_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_start) begin
      read_set <= broadcast_set;
      read_layer <= broadcast_layer;
    end
    if (reading) begin
      data_set <= read_set;
      data_word <= read_word;
    end
    if (data_valid) begin
      kern_addr <= data_word;
      kern_data <= read_data[data_set];
    end
  end

  assign broadcast_busy = reading | data_valid | kern_valid;

  // Host writes give way to the broadcast
  assign write_go = write_valid & ~(reading & (read_set == write_set));
  assign write_done = write_go;

  // Kernel SRAMs
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic       read_here;
    logic       write_here;
    logic [7:0] address;

    assign read_here = reading & (read_set == 1'(s));
    assign write_here = write_go & (write_set == 1'(s));
    assign address = read_here ? {read_layer, read_word} : write_address;

    cva_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (read_here | write_here),
      .we      (write_here),
      .addr    (address),
      .wdata   (write_data),
      .rdata   (read_data[s])
    );
  end

endmodule
