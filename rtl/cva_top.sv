// Reacher-CVA top: four tiles around the spine, which holds the cost port and
// strip distributor (west), the kernel store and AHB registers (centre), and
// the output merge, soft-argmin and output port (east).
module cva_top
  import cva_pkg::*;
(
  input  logic                  clk,
  input  logic                  hclk,
  input  logic                  rst_n,
  input  logic                  hresetn,
  input  logic                  cost_valid,
  input  logic [COST_W-1:0]     cost_data,
  output logic                  cost_ready,
  output logic                  out_valid,
  output logic [OUT_W-1:0]      out_data,
  input  logic                  out_ready,
  input  logic                  ahb_hsel,
  input  logic [12:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,
  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  // Core reset
  logic core_rst_n;
  logic core_reset;

  cva_sync u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  assign core_reset = ~core_rst_n;

  // Top chains are inserted after synthesis, so their inputs are unused here
  assign scan_out[TOP_CHAINS-1:0] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0] top_scan_in;
  assign top_scan_in = scan_in[TOP_CHAINS-1:0];
  /* verilator lint_on UNUSEDSIGNAL */

  // Fabric
  logic        cmd_req;
  logic        cmd_kernel;
  logic [8:0]  cmd_address;
  logic [63:0] cmd_word;
  logic        cmd_ack;
  logic        reset_status;
  logic        frame_busy;
  logic        held_set;

  cva_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .cmd_req           (cmd_req),
    .cmd_kernel        (cmd_kernel),
    .cmd_address       (cmd_address),
    .cmd_word          (cmd_word),
    .cmd_ack           (cmd_ack),
    .core_busy         (frame_busy),
    .core_held_set     (held_set),
    .core_reset_status (reset_status)
  );

  // Command crossing, core end
  logic        start;
  logic        write_valid;
  logic        write_set;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        write_done;

  cva_core_link u_core_link (
    .clk           (clk),
    .reset         (core_reset),
    .cmd_req       (cmd_req),
    .cmd_kernel    (cmd_kernel),
    .cmd_address   (cmd_address),
    .cmd_word      (cmd_word),
    .cmd_ack       (cmd_ack),
    .reset_status  (reset_status),
    .frame_busy    (frame_busy),
    .start         (start),
    .write_valid   (write_valid),
    .write_set     (write_set),
    .write_address (write_address),
    .write_data    (write_data),
    .write_done    (write_done)
  );

  // Frame sequence
  logic                    broadcast_busy;
  logic [STRIPS-1:0]       tiles_busy;
  logic                    pass_end_taken;
  logic [ROWS_W-1:0]       frame_rows;
  logic                    broadcast_start;
  logic [1:0]              broadcast_layer;
  logic                    tile_start;
  logic [SHIFT_W-1:0]      tile_shift;
  logic                    pass_open;
  logic                    last_pass;

  cva_frame_control u_frame_control (
    .clk             (clk),
    .reset           (core_reset),
    .start           (start),
    .start_rows      (cmd_word[9:0]),
    .start_passes    (cmd_word[18:16]),
    .start_set       (cmd_word[24]),
    .start_shifts    ({cmd_word[60:56], cmd_word[52:48], cmd_word[44:40], cmd_word[36:32]}),
    .broadcast_busy  (broadcast_busy),
    .tiles_busy      (tiles_busy),
    .pass_end_taken  (pass_end_taken),
    .busy            (frame_busy),
    .held_set        (held_set),
    .rows            (frame_rows),
    .broadcast_start (broadcast_start),
    .broadcast_layer (broadcast_layer),
    .tile_start      (tile_start),
    .tile_shift      (tile_shift),
    .pass_open       (pass_open),
    .last_pass       (last_pass)
  );

  // Kernel store
  logic                   kern_valid;
  logic [KERN_ADDR_W-1:0] kern_addr;
  logic [63:0]            kern_data;

  cva_kernel_store u_kernel_store (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_set       (write_set),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_done      (write_done),
    .broadcast_start (broadcast_start),
    .broadcast_set   (held_set),
    .broadcast_layer (broadcast_layer),
    .broadcast_busy  (broadcast_busy),
    .kern_valid      (kern_valid),
    .kern_addr       (kern_addr),
    .kern_data       (kern_data)
  );

  // Pixel bus: cost port, distributor, then a stage at the west tiles and
  // one at mid-spine before the east tiles. Each tile takes its words from a
  // pixel stage of its own at its pix_ ports, whose ready to the fork is a
  // flop, so a tile's pix_ready steers only the registers of its own stage.
  logic                     input_valid;
  logic [COST_W+3:0]        input_data;
  logic                     input_ready;
  logic                     spread_valid;
  logic [STRIPS+COST_W-1:0] spread_data;
  logic                     spread_ready;
  logic                     west_valid;
  logic [STRIPS+COST_W-1:0] west_data;
  logic                     west_ready;
  logic                     onward_valid;
  logic                     onward_ready;
  logic                     east_valid;
  logic [COST_W+1:0]        east_data;
  logic                     east_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                     east_onward_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STRIPS-1:0]        fork_valid;
  logic [STRIPS-1:0]        fork_ready;
  logic [STRIPS-1:0]        pix_valid;
  logic [COST_W-1:0]        pix_data [STRIPS];
  logic [STRIPS-1:0]        pix_ready;

  cva_cost_input u_cost_input (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .pass_open  (pass_open),
    .rows       (frame_rows),
    .cost_valid (cost_valid),
    .cost_data  (cost_data),
    .cost_ready (cost_ready),
    .out_valid  (input_valid),
    .out_data   (input_data),
    .out_ready  (input_ready)
  );

  cva_distributor u_distributor (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (input_valid),
    .in_data   (input_data),
    .in_ready  (input_ready),
    .out_valid (spread_valid),
    .out_data  (spread_data),
    .out_ready (spread_ready)
  );

  cva_pipe_stage #(
    .WIDTH (STRIPS + COST_W)
  ) u_west_stage (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (spread_valid),
    .in_data   (spread_data),
    .in_ready  (spread_ready),
    .out_valid (west_valid),
    .out_data  (west_data),
    .out_ready (west_ready)
  );

  cva_pixel_fork u_west_fork (
    .in_valid     (west_valid),
    .in_local     (west_data[COST_W+1:COST_W]),
    .in_onward    (west_data[COST_W+2] | west_data[COST_W+3]),
    .in_ready     (west_ready),
    .onward_valid (onward_valid),
    .onward_ready (onward_ready),
    .tile_a_valid (fork_valid[0]),
    .tile_a_ready (fork_ready[0]),
    .tile_b_valid (fork_valid[1]),
    .tile_b_ready (fork_ready[1])
  );

  cva_pipe_stage #(
    .WIDTH (COST_W + 2)
  ) u_east_stage (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (onward_valid),
    .in_data   ({west_data[COST_W+3:COST_W+2], west_data[COST_W-1:0]}),
    .in_ready  (onward_ready),
    .out_valid (east_valid),
    .out_data  (east_data),
    .out_ready (east_ready)
  );

  cva_pixel_fork u_east_fork (
    .in_valid     (east_valid),
    .in_local     (east_data[COST_W+1:COST_W]),
    .in_onward    (1'b0),
    .in_ready     (east_ready),
    .onward_valid (east_onward_unused),
    .onward_ready (1'b1),
    .tile_a_valid (fork_valid[2]),
    .tile_a_ready (fork_ready[2]),
    .tile_b_valid (fork_valid[3]),
    .tile_b_ready (fork_ready[3])
  );

  // Tiles, their control registers and result registers
  logic [STRIPS-1:0]      tile_rst_n;
  logic [STRIPS-1:0]      tile_kern_valid;
  logic [KERN_ADDR_W-1:0] tile_kern_addr [STRIPS];
  logic [63:0]            tile_kern_data [STRIPS];
  logic [STRIPS-1:0]      tile_ctl_start;
  logic [ROWS_W-1:0]      tile_ctl_rows [STRIPS];
  logic [SHIFT_W-1:0]     tile_ctl_shift [STRIPS];
  logic [STRIPS-1:0]      tile_ctl_busy;
  logic [STRIPS-1:0]      res_valid;
  logic [COST_W-1:0]      res_data [STRIPS];
  logic [STRIPS-1:0]      res_ready;
  logic [STRIPS-1:0]      result_valid;
  logic [COST_W-1:0]      result_data [STRIPS];
  logic [STRIPS-1:0]      result_ready;

  cva_strip_port u_strip_port0 (
    .clk           (clk),
    .reset         (core_reset),
    .kern_in_valid (kern_valid),
    .kern_in_addr  (kern_addr),
    .kern_in_data  (kern_data),
    .start_in      (tile_start),
    .rows_in       (frame_rows),
    .shift_in      (tile_shift),
    .busy_out      (tiles_busy[0]),
    .tile_rst_n    (tile_rst_n[0]),
    .kern_valid    (tile_kern_valid[0]),
    .kern_addr     (tile_kern_addr[0]),
    .kern_data     (tile_kern_data[0]),
    .ctl_start     (tile_ctl_start[0]),
    .ctl_rows      (tile_ctl_rows[0]),
    .ctl_shift     (tile_ctl_shift[0]),
    .ctl_busy      (tile_ctl_busy[0])
  );

  cva_pipe_stage #(
    .WIDTH (COST_W)
  ) u_pixel_stage0 (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (fork_valid[0]),
    .in_data   (west_data[COST_W-1:0]),
    .in_ready  (fork_ready[0]),
    .out_valid (pix_valid[0]),
    .out_data  (pix_data[0]),
    .out_ready (pix_ready[0])
  );

  cva_tile u_tile0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .pix_valid  (pix_valid[0]),
    .pix_data   (pix_data[0]),
    .pix_ready  (pix_ready[0]),
    .kern_valid (tile_kern_valid[0]),
    .kern_addr  (tile_kern_addr[0]),
    .kern_data  (tile_kern_data[0]),
    .ctl_start  (tile_ctl_start[0]),
    .ctl_rows   (tile_ctl_rows[0]),
    .ctl_shift  (tile_ctl_shift[0]),
    .ctl_busy   (tile_ctl_busy[0]),
    .res_valid  (res_valid[0]),
    .res_data   (res_data[0]),
    .res_ready  (res_ready[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS +: TILE_CHAINS])
  );

  cva_pipe_stage #(
    .WIDTH (COST_W)
  ) u_result_stage0 (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (res_valid[0]),
    .in_data   (res_data[0]),
    .in_ready  (res_ready[0]),
    .out_valid (result_valid[0]),
    .out_data  (result_data[0]),
    .out_ready (result_ready[0])
  );

  cva_strip_port u_strip_port1 (
    .clk           (clk),
    .reset         (core_reset),
    .kern_in_valid (kern_valid),
    .kern_in_addr  (kern_addr),
    .kern_in_data  (kern_data),
    .start_in      (tile_start),
    .rows_in       (frame_rows),
    .shift_in      (tile_shift),
    .busy_out      (tiles_busy[1]),
    .tile_rst_n    (tile_rst_n[1]),
    .kern_valid    (tile_kern_valid[1]),
    .kern_addr     (tile_kern_addr[1]),
    .kern_data     (tile_kern_data[1]),
    .ctl_start     (tile_ctl_start[1]),
    .ctl_rows      (tile_ctl_rows[1]),
    .ctl_shift     (tile_ctl_shift[1]),
    .ctl_busy      (tile_ctl_busy[1])
  );

  cva_pipe_stage #(
    .WIDTH (COST_W)
  ) u_pixel_stage1 (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (fork_valid[1]),
    .in_data   (west_data[COST_W-1:0]),
    .in_ready  (fork_ready[1]),
    .out_valid (pix_valid[1]),
    .out_data  (pix_data[1]),
    .out_ready (pix_ready[1])
  );

  cva_tile u_tile1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .pix_valid  (pix_valid[1]),
    .pix_data   (pix_data[1]),
    .pix_ready  (pix_ready[1]),
    .kern_valid (tile_kern_valid[1]),
    .kern_addr  (tile_kern_addr[1]),
    .kern_data  (tile_kern_data[1]),
    .ctl_start  (tile_ctl_start[1]),
    .ctl_rows   (tile_ctl_rows[1]),
    .ctl_shift  (tile_ctl_shift[1]),
    .ctl_busy   (tile_ctl_busy[1]),
    .res_valid  (res_valid[1]),
    .res_data   (res_data[1]),
    .res_ready  (res_ready[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS+TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS+TILE_CHAINS +: TILE_CHAINS])
  );

  cva_pipe_stage #(
    .WIDTH (COST_W)
  ) u_result_stage1 (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (res_valid[1]),
    .in_data   (res_data[1]),
    .in_ready  (res_ready[1]),
    .out_valid (result_valid[1]),
    .out_data  (result_data[1]),
    .out_ready (result_ready[1])
  );

  cva_strip_port u_strip_port2 (
    .clk           (clk),
    .reset         (core_reset),
    .kern_in_valid (kern_valid),
    .kern_in_addr  (kern_addr),
    .kern_in_data  (kern_data),
    .start_in      (tile_start),
    .rows_in       (frame_rows),
    .shift_in      (tile_shift),
    .busy_out      (tiles_busy[2]),
    .tile_rst_n    (tile_rst_n[2]),
    .kern_valid    (tile_kern_valid[2]),
    .kern_addr     (tile_kern_addr[2]),
    .kern_data     (tile_kern_data[2]),
    .ctl_start     (tile_ctl_start[2]),
    .ctl_rows      (tile_ctl_rows[2]),
    .ctl_shift     (tile_ctl_shift[2]),
    .ctl_busy      (tile_ctl_busy[2])
  );

  cva_pipe_stage #(
    .WIDTH (COST_W)
  ) u_pixel_stage2 (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (fork_valid[2]),
    .in_data   (east_data[COST_W-1:0]),
    .in_ready  (fork_ready[2]),
    .out_valid (pix_valid[2]),
    .out_data  (pix_data[2]),
    .out_ready (pix_ready[2])
  );

  cva_tile u_tile2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .pix_valid  (pix_valid[2]),
    .pix_data   (pix_data[2]),
    .pix_ready  (pix_ready[2]),
    .kern_valid (tile_kern_valid[2]),
    .kern_addr  (tile_kern_addr[2]),
    .kern_data  (tile_kern_data[2]),
    .ctl_start  (tile_ctl_start[2]),
    .ctl_rows   (tile_ctl_rows[2]),
    .ctl_shift  (tile_ctl_shift[2]),
    .ctl_busy   (tile_ctl_busy[2]),
    .res_valid  (res_valid[2]),
    .res_data   (res_data[2]),
    .res_ready  (res_ready[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS+2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS+2*TILE_CHAINS +: TILE_CHAINS])
  );

  cva_pipe_stage #(
    .WIDTH (COST_W)
  ) u_result_stage2 (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (res_valid[2]),
    .in_data   (res_data[2]),
    .in_ready  (res_ready[2]),
    .out_valid (result_valid[2]),
    .out_data  (result_data[2]),
    .out_ready (result_ready[2])
  );

  cva_strip_port u_strip_port3 (
    .clk           (clk),
    .reset         (core_reset),
    .kern_in_valid (kern_valid),
    .kern_in_addr  (kern_addr),
    .kern_in_data  (kern_data),
    .start_in      (tile_start),
    .rows_in       (frame_rows),
    .shift_in      (tile_shift),
    .busy_out      (tiles_busy[3]),
    .tile_rst_n    (tile_rst_n[3]),
    .kern_valid    (tile_kern_valid[3]),
    .kern_addr     (tile_kern_addr[3]),
    .kern_data     (tile_kern_data[3]),
    .ctl_start     (tile_ctl_start[3]),
    .ctl_rows      (tile_ctl_rows[3]),
    .ctl_shift     (tile_ctl_shift[3]),
    .ctl_busy      (tile_ctl_busy[3])
  );

  cva_pipe_stage #(
    .WIDTH (COST_W)
  ) u_pixel_stage3 (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (fork_valid[3]),
    .in_data   (east_data[COST_W-1:0]),
    .in_ready  (fork_ready[3]),
    .out_valid (pix_valid[3]),
    .out_data  (pix_data[3]),
    .out_ready (pix_ready[3])
  );

  cva_tile u_tile3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .pix_valid  (pix_valid[3]),
    .pix_data   (pix_data[3]),
    .pix_ready  (pix_ready[3]),
    .kern_valid (tile_kern_valid[3]),
    .kern_addr  (tile_kern_addr[3]),
    .kern_data  (tile_kern_data[3]),
    .ctl_start  (tile_ctl_start[3]),
    .ctl_rows   (tile_ctl_rows[3]),
    .ctl_shift  (tile_ctl_shift[3]),
    .ctl_busy   (tile_ctl_busy[3]),
    .res_valid  (res_valid[3]),
    .res_data   (res_data[3]),
    .res_ready  (res_ready[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS+3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS+3*TILE_CHAINS +: TILE_CHAINS])
  );

  cva_pipe_stage #(
    .WIDTH (COST_W)
  ) u_result_stage3 (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (res_valid[3]),
    .in_data   (res_data[3]),
    .in_ready  (res_ready[3]),
    .out_valid (result_valid[3]),
    .out_data  (result_data[3]),
    .out_ready (result_ready[3])
  );

  // Results: the west pair merges at the west tiles and crosses the spine in
  // three stages to the final merge at the east end
  logic              pair_valid;
  logic [COST_W-1:0] pair_data;
  logic              pair_ready;
  logic              west_result_valid;
  logic [COST_W-1:0] west_result_data;
  logic              west_result_ready;
  logic              spine_result_valid;
  logic [COST_W-1:0] spine_result_data;
  logic              spine_result_ready;
  logic              east_result_valid;
  logic [COST_W-1:0] east_result_data;
  logic              east_result_ready;
  logic              merged_valid;
  logic [COST_W+3:0] merged_data;
  logic              merged_ready;

  cva_pair_merge u_west_merge (
    .clk       (clk),
    .reset     (core_reset),
    .a_valid   (result_valid[0]),
    .a_data    (result_data[0]),
    .a_ready   (result_ready[0]),
    .b_valid   (result_valid[1]),
    .b_data    (result_data[1]),
    .b_ready   (result_ready[1]),
    .out_valid (pair_valid),
    .out_data  (pair_data),
    .out_ready (pair_ready)
  );

  cva_pipe_stage #(
    .WIDTH (COST_W)
  ) u_west_result (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (pair_valid),
    .in_data   (pair_data),
    .in_ready  (pair_ready),
    .out_valid (west_result_valid),
    .out_data  (west_result_data),
    .out_ready (west_result_ready)
  );

  cva_pipe_stage #(
    .WIDTH (COST_W)
  ) u_spine_result (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (west_result_valid),
    .in_data   (west_result_data),
    .in_ready  (west_result_ready),
    .out_valid (spine_result_valid),
    .out_data  (spine_result_data),
    .out_ready (spine_result_ready)
  );

  cva_pipe_stage #(
    .WIDTH (COST_W)
  ) u_east_result (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (spine_result_valid),
    .in_data   (spine_result_data),
    .in_ready  (spine_result_ready),
    .out_valid (east_result_valid),
    .out_data  (east_result_data),
    .out_ready (east_result_ready)
  );

  cva_merge u_merge (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .rows         (frame_rows),
    .west_valid   (east_result_valid),
    .west_data    (east_result_data),
    .west_ready   (east_result_ready),
    .east_a_valid (result_valid[2]),
    .east_a_data  (result_data[2]),
    .east_a_ready (result_ready[2]),
    .east_b_valid (result_valid[3]),
    .east_b_data  (result_data[3]),
    .east_b_ready (result_ready[3]),
    .out_valid    (merged_valid),
    .out_data     (merged_data),
    .out_ready    (merged_ready)
  );

  // Soft-argmin and output port
  cva_output u_output (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .last_pass      (last_pass),
    .in_valid       (merged_valid),
    .in_data        (merged_data),
    .in_ready       (merged_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .pass_end_taken (pass_end_taken)
  );

endmodule
