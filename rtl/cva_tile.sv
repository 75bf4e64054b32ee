// Reacher-CVA tile: the convolution of one 320-column strip. Incoming pixels
// are written in pairs into a ring of four rows in the row buffer. Each
// output pixel then takes 27 taps x 2 slot groups = 54 tokens: a token reads
// one neighbour pixel from the eight slot banks, each lane selects its own
// slot of it, and the lanes multiply it by the tap's weights into their
// accumulators. Finished pixels are requantized into the result FIFO.
module cva_tile
  import cva_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pix_valid,
  input  logic [COST_W-1:0]      pix_data,
  output logic                   pix_ready,

  input  logic                   kern_valid,
  input  logic [KERN_ADDR_W-1:0] kern_addr,
  input  logic [63:0]            kern_data,

  input  logic                   ctl_start,
  input  logic [ROWS_W-1:0]      ctl_rows,
  input  logic [SHIFT_W-1:0]     ctl_shift,
  output logic                   ctl_busy,

  output logic                   res_valid,
  output logic [COST_W-1:0]      res_data,
  input  logic                   res_ready,

  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  // The flow stitches the chains
  assign scan_out = '0;

  // Port registers
  logic                   in_valid;
  logic [COST_W-1:0]      in_data;
  logic                   kernel_valid;
  logic [KERN_ADDR_W-1:0] kernel_write_address;
  logic [63:0]            kernel_data;
  logic                   start;
  logic [ROWS_W-1:0]      start_rows;
  logic [SHIFT_W-1:0]     start_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      kernel_valid <= 1'b0;
      start <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      kernel_valid <= kern_valid;
      start <= ctl_start;
    end
  end

  // Port data loads only in a cycle that transfers it. The writer takes a
  // pixel one cycle after the port saw both valid and ready.
  always_ff @(posedge clk) begin
    if (pix_valid & pix_ready) begin
      in_data <= pix_data;
    end
    if (kern_valid) begin
      kernel_write_address <= kern_addr;
      kernel_data <= kern_data;
    end
    if (ctl_start) begin
      start_rows <= ctl_rows;
      start_shift <= ctl_shift;
    end
  end

  // Pass control
  logic               pass_start;
  logic               rows_ready;
  logic               row_advance;

  // Row buffer traffic
  logic               pair_write;
  logic [1:0]         pair_macro;
  logic [7:0]         pair_address;
  logic [511:0]       pair_data;
  logic               base_write;
  logic [1:0]         base_write_bank;
  logic [1:0]         base_write_macro;
  logic [7:0]         base_write_address;
  logic [63:0]        base_write_data;
  logic               gather_request;
  logic [1:0]         gather_macro;
  logic [7:0]         gather_address;
  logic [SLOTS-1:0]   gather_banks;
  logic               gather_issue;
  logic               gather_blocked;
  logic               base_request;
  logic [1:0]         base_macro;
  logic [7:0]         base_address;
  logic [3:0]         base_banks;
  logic               base_grant;
  logic [1535:0]      read_data;

  // Base window
  logic               row_prepare;
  logic               fetch_enable;
  logic               base_idle;
  logic               window_shift;
  logic               window_ready;
  logic               descriptor_shift;
  logic [1:0]         select_row;
  logic [1:0]         select_column;
  logic [1:0]         ring_slot;
  logic               top_row;
  logic               bottom_row;
  logic [7:0]         neighbour_address;
  logic [1:0]         neighbour_macro;
  logic               neighbour_pair;
  logic               neighbour_zero;
  logic [4:0]         neighbour_delta;
  logic               following_zero;
  logic               result_base_load;
  logic [7:0]         result_base;

  // Tokens
  logic               token_valid;
  logic               token_group;
  logic               token_first;
  logic               token_last;
  logic               token_zero;
  logic [1:0]         token_macro;
  logic               token_pair;
  logic [4:0]         token_offset;
  logic               kernel_read;
  logic [KERN_ADDR_W-1:0] kernel_read_address;
  logic               weight_load;
  logic [DIGIT_COPIES*CODE_W-1:0] digits;
  logic [LANES*32-1:0] operands;
  logic               operand_valid;
  logic               operand_group;
  logic               operand_first;
  logic               operand_last;
  logic [LANES*CHANNELS*ACC_W-1:0] accumulators;

  // Results
  logic               pixel_start;
  logic               credit_available;
  logic               drained;
  logic               result_write;
  logic               result_group;
  logic [LANES*32-1:0] result_data;

  cva_tile_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .start_rows        (start_rows),
    .pass_start        (pass_start),
    .busy              (ctl_busy),
    .rows_ready        (rows_ready),
    .row_advance       (row_advance),
    .credit_available  (credit_available),
    .drained           (drained),
    .pixel_start       (pixel_start),
    .base_idle         (base_idle),
    .window_ready      (window_ready),
    .neighbour_address (neighbour_address),
    .neighbour_macro   (neighbour_macro),
    .neighbour_pair    (neighbour_pair),
    .neighbour_zero    (neighbour_zero),
    .neighbour_delta   (neighbour_delta),
    .following_zero    (following_zero),
    .row_prepare       (row_prepare),
    .fetch_enable      (fetch_enable),
    .window_shift      (window_shift),
    .descriptor_shift  (descriptor_shift),
    .result_base_load  (result_base_load),
    .select_row        (select_row),
    .select_column     (select_column),
    .ring_slot         (ring_slot),
    .top_row           (top_row),
    .bottom_row        (bottom_row),
    .gather_request    (gather_request),
    .gather_macro      (gather_macro),
    .gather_address    (gather_address),
    .gather_banks      (gather_banks),
    .gather_issue      (gather_issue),
    .gather_blocked    (gather_blocked),
    .token_valid       (token_valid),
    .token_group       (token_group),
    .token_first       (token_first),
    .token_last        (token_last),
    .token_zero        (token_zero),
    .token_macro       (token_macro),
    .token_pair        (token_pair),
    .token_offset      (token_offset),
    .kernel_read       (kernel_read),
    .kernel_address    (kernel_read_address)
  );

  cva_tile_writer u_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .pass_start         (pass_start),
    .pass_rows          (start_rows),
    .row_advance        (row_advance),
    .rows_ready         (rows_ready),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .pix_ready          (pix_ready),
    .pair_write         (pair_write),
    .pair_macro         (pair_macro),
    .pair_address       (pair_address),
    .pair_data          (pair_data),
    .base_write         (base_write),
    .base_write_bank    (base_write_bank),
    .base_write_macro   (base_write_macro),
    .base_write_address (base_write_address),
    .base_write_data    (base_write_data)
  );

  cva_tile_rowbuf u_rowbuf (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pair_write         (pair_write),
    .pair_macro         (pair_macro),
    .pair_address       (pair_address),
    .pair_data          (pair_data),
    .base_write         (base_write),
    .base_write_bank    (base_write_bank),
    .base_write_macro   (base_write_macro),
    .base_write_address (base_write_address),
    .base_write_data    (base_write_data),
    .gather_request     (gather_request),
    .gather_macro       (gather_macro),
    .gather_address     (gather_address),
    .gather_banks       (gather_banks),
    .gather_issue       (gather_issue),
    .gather_blocked     (gather_blocked),
    .base_request       (base_request),
    .base_macro         (base_macro),
    .base_address       (base_address),
    .base_banks         (base_banks),
    .base_grant         (base_grant),
    .read_data          (read_data)
  );

  cva_tile_basewin u_basewin (
    .clk               (clk),
    .rst_n             (rst_n),
    .prepare           (row_prepare),
    .fetch_enable      (fetch_enable),
    .ring_slot         (ring_slot),
    .top_row           (top_row),
    .bottom_row        (bottom_row),
    .base_request      (base_request),
    .base_macro        (base_macro),
    .base_address      (base_address),
    .base_banks        (base_banks),
    .base_grant        (base_grant),
    .read_data         (read_data[767:0]),
    .base_idle         (base_idle),
    .window_shift      (window_shift),
    .window_ready      (window_ready),
    .select_row        (select_row),
    .select_column     (select_column),
    .descriptor_shift  (descriptor_shift),
    .neighbour_address (neighbour_address),
    .neighbour_macro   (neighbour_macro),
    .neighbour_pair    (neighbour_pair),
    .neighbour_zero    (neighbour_zero),
    .neighbour_delta   (neighbour_delta),
    .following_zero    (following_zero),
    .result_base_load  (result_base_load),
    .result_base       (result_base)
  );

  cva_tile_gather u_gather (
    .clk           (clk),
    .rst_n         (rst_n),
    .token_valid   (token_valid),
    .token_group   (token_group),
    .token_first   (token_first),
    .token_last    (token_last),
    .token_zero    (token_zero),
    .token_macro   (token_macro),
    .token_pair    (token_pair),
    .token_offset  (token_offset),
    .read_data     (read_data),
    .weight_load   (weight_load),
    .operands      (operands),
    .operand_valid (operand_valid),
    .operand_group (operand_group),
    .operand_first (operand_first),
    .operand_last  (operand_last)
  );

  cva_tile_kernel u_kernel (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .swap          (pass_start),
    .write_valid   (kernel_valid),
    .write_address (kernel_write_address),
    .write_data    (kernel_data),
    .read          (kernel_read),
    .read_address  (kernel_read_address),
    .weight_load   (weight_load),
    .digits        (digits)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cva_tile_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .operand_valid (operand_valid),
      .operand_first (operand_first),
      .operand       (operands[32*l +: 32]),
      .digits        (digits[CODE_W*(l*DIGIT_COPIES/LANES) +: CODE_W]),
      .accumulators  (accumulators[CHANNELS*ACC_W*l +: CHANNELS*ACC_W])
    );
  end

  cva_tile_requant u_requant (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (pass_start),
    .start_shift   (start_shift),
    .operand_valid (operand_valid),
    .operand_group (operand_group),
    .operand_last  (operand_last),
    .accumulators  (accumulators),
    .result_write  (result_write),
    .result_group  (result_group),
    .result_data   (result_data)
  );

  cva_tile_fifo u_fifo (
    .clk              (clk),
    .rst_n            (rst_n),
    .write            (result_write),
    .write_group      (result_group),
    .write_data       (result_data),
    .write_base       (result_base),
    .reserve          (pixel_start),
    .credit_available (credit_available),
    .drained          (drained),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_ready        (res_ready)
  );

endmodule
