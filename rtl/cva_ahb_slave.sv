// AHB-Lite slave, registers and the fabric end of the command crossing. All
// outputs come from registers, so every response is decided a cycle ahead.
// START and high-half kernel writes go to the core as one four-phase
// handshake whose data is held here in registers without reset. hresetn is
// released on hclk and resets the fabric directly.
module cva_ahb_slave
  import cva_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        cmd_req,
  output logic        cmd_kernel,
  output logic [8:0]  cmd_address,
  output logic [63:0] cmd_word,
  input  logic        cmd_ack,
  input  logic        core_busy,
  input  logic        core_held_set,
  input  logic        core_reset_status
);

  localparam logic [31:0] ID_VALUE = 32'h4356_4132;

  typedef enum logic [2:0] {
    FREE,
    CONTROL,
    COMMAND,
    WAIT,
    REQUEST,
    ERROR
  } phase_t;

  typedef enum logic [2:0] {
    REG_ID,
    REG_CONFIG,
    REG_SHIFT,
    REG_CTRL,
    REG_STATUS,
    REG_NONE
  } register_t;

  phase_t       phase;
  logic         ack_sync;
  logic         busy_sync;
  logic         held_set_sync;
  logic         reset_sync;

  logic [9:0]   config_rows;
  logic [2:0]   config_passes;
  logic         config_set;
  logic [19:0]  shifts;
  logic         low_held;
  logic [8:0]   low_address;
  logic [31:0]  low_data;

  logic         write_config;
  logic         write_shift;
  logic         write_low;
  logic [8:0]   pending_address;

  logic         transfer;
  logic         kernel;
  logic         word_access;
  register_t    register_select;
  logic         high_half;
  logic         low_held_now;
  logic [8:0]   low_address_now;
  logic         held_set_locked;
  logic         config_valid;
  logic [31:0]  config_value;
  logic [31:0]  shift_value;
  logic [31:0]  status_value;
  logic [31:0]  read_value;
  logic         read_ok;
  logic         register_write_ok;
  logic         control_write;
  logic         low_write_ok;
  logic         high_write_ok;
  logic         start_go;
  logic         kernel_go;

  // Core state
  cva_sync u_ack_sync (
    .clk      (hclk),
    .async_in (cmd_ack),
    .sync_out (ack_sync)
  );

  cva_sync u_busy_sync (
    .clk      (hclk),
    .async_in (core_busy),
    .sync_out (busy_sync)
  );

  cva_sync u_held_set_sync (
    .clk      (hclk),
    .async_in (core_held_set),
    .sync_out (held_set_sync)
  );

  cva_sync u_reset_sync (
    .clk      (hclk),
    .async_in (core_reset_status),
    .sync_out (reset_sync)
  );

  // Address phase decode
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign kernel = ahb_haddr[12];
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign high_half = ahb_haddr[2];

  always_comb begin
    case (ahb_haddr[11:0])
      12'h000: register_select = REG_ID;
      12'h004: register_select = REG_CONFIG;
      12'h008: register_select = REG_SHIFT;
      12'h00c: register_select = REG_CTRL;
      12'h010: register_select = REG_STATUS;
      default: register_select = REG_NONE;
    endcase
  end

  // A low half in its data phase counts as held for the next address phase
  assign low_held_now = write_low | low_held;
  assign low_address_now = write_low ? pending_address : low_address;
  assign held_set_locked = busy_sync & (ahb_haddr[11] == held_set_sync);

  assign read_ok = ~kernel & word_access & ~ahb_hwrite & (register_select != REG_NONE);
  assign register_write_ok = ~kernel & word_access & ahb_hwrite & ((register_select == REG_CONFIG) | (register_select == REG_SHIFT));
  assign control_write = ~kernel & word_access & ahb_hwrite & (register_select == REG_CTRL);
  assign low_write_ok = kernel & word_access & ahb_hwrite & ~held_set_locked & ~high_half;
  assign high_write_ok = kernel & word_access & ahb_hwrite & ~held_set_locked & high_half & low_held_now & (low_address_now == ahb_haddr[11:3]) & ~reset_sync;

  // Read data, with the write in its data phase forwarded
  assign config_value = write_config ? (ahb_hwdata & 32'h0107_03ff) : {7'b0, config_set, 5'b0, config_passes, 6'b0, config_rows};
  assign shift_value = write_shift ? (ahb_hwdata & 32'h1f1f_1f1f) : {3'b0, shifts[19:15], 3'b0, shifts[14:10], 3'b0, shifts[9:5], 3'b0, shifts[4:0]};
  assign status_value = {28'b0, low_held_now, held_set_sync, reset_sync, busy_sync};

  always_comb begin
    case (register_select)
      REG_ID: read_value = ID_VALUE;
      REG_CONFIG: read_value = config_value;
      REG_SHIFT: read_value = shift_value;
      REG_STATUS: read_value = status_value;
      default: read_value = '0;
    endcase
  end

  assign config_valid = (config_rows != 10'd0) & (config_rows <= 10'(MAX_ROWS)) & (config_passes != 3'd0) & (config_passes <= 3'd4);

  // Register writes in their data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_rows <= 10'h320;
      config_passes <= 3'd3;
      config_set <= 1'b0;
      shifts <= '0;
    end else begin
      if (write_config) begin
        config_rows <= ahb_hwdata[9:0];
        config_passes <= ahb_hwdata[18:16];
        config_set <= ahb_hwdata[24];
      end
      if (write_shift) begin
        shifts <= {ahb_hwdata[28:24], ahb_hwdata[20:16], ahb_hwdata[12:8], ahb_hwdata[4:0]};
      end
    end
  end

  // Held low half
  always_ff @(posedge hclk) begin
    if (write_low) begin
      low_address <= pending_address;
      low_data <= ahb_hwdata;
    end
  end

  // Transfer sequence
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= FREE;
      write_config <= 1'b0;
      write_shift <= 1'b0;
      write_low <= 1'b0;
      low_held <= 1'b0;
      cmd_req <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      write_config <= 1'b0;
      write_shift <= 1'b0;
      write_low <= 1'b0;
      ahb_hrdata <= '0;
      if (write_low) begin
        low_held <= 1'b1;
      end
      case (phase)
        FREE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (transfer) begin
            if (read_ok) begin
              ahb_hrdata <= read_value;
            end else if (register_write_ok) begin
              write_config <= register_select == REG_CONFIG;
              write_shift <= register_select == REG_SHIFT;
            end else if (control_write) begin
              phase <= CONTROL;
              ahb_hreadyout <= 1'b0;
            end else if (low_write_ok) begin
              write_low <= 1'b1;
            end else if (high_write_ok) begin
              phase <= COMMAND;
              ahb_hreadyout <= 1'b0;
            end else begin
              phase <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end
          end
        end
        CONTROL: begin
          if (~ahb_hwdata[0]) begin
            phase <= FREE;
            ahb_hreadyout <= 1'b1;
          end else if (busy_sync | reset_sync | ~config_valid) begin
            phase <= ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            phase <= ack_sync ? WAIT : REQUEST;
            cmd_req <= ~ack_sync;
          end
        end
        COMMAND: begin
          if (reset_sync) begin
            phase <= ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            phase <= ack_sync ? WAIT : REQUEST;
            cmd_req <= ~ack_sync;
          end
        end
        WAIT: begin
          if (reset_sync) begin
            phase <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (~ack_sync) begin
            phase <= REQUEST;
            cmd_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            phase <= FREE;
            cmd_req <= 1'b0;
            ahb_hreadyout <= 1'b1;
            if (cmd_kernel) begin
              low_held <= 1'b0;
            end
          end else if (reset_sync) begin
            phase <= ERROR;
            cmd_req <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end
        default: begin
          phase <= FREE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Address of a kernel access, for its data phase
  always_ff @(posedge hclk) begin
    if (transfer) begin
      pending_address <= ahb_haddr[11:3];
    end
  end

  // Command data, held until the next command
  assign start_go = (phase == CONTROL) & ahb_hwdata[0] & ~busy_sync & ~reset_sync & config_valid;
  assign kernel_go = (phase == COMMAND) & ~reset_sync;

  always_ff @(posedge hclk) begin
    if (start_go) begin
      cmd_kernel <= 1'b0;
      cmd_word <= {shift_value, config_value};
    end else if (kernel_go) begin
      cmd_kernel <= 1'b1;
      cmd_address <= pending_address;
      cmd_word <= {ahb_hwdata, low_data};
    end
  end

endmodule
