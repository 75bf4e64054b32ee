// Offset gather crossbar. The selects are registered at the clock edge that
// starts the macro read, so the read data passes only the 6:1 macro and pair
// select of each bank and the 9:1 slot select of each lane (zero when no
// slot is selected) before the lane operand register.
module cva_tile_gather
  import cva_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // Token at the macro inputs
  input  logic           token_valid,
  input  logic           token_group,
  input  logic           token_first,
  input  logic           token_last,
  input  logic           token_zero,
  input  logic [1:0]     token_macro,
  input  logic           token_pair,
  input  logic [4:0]     token_offset,

  input  logic [1535:0]  read_data,

  // Token at the read data
  output logic           weight_load,

  // Lane operands, lane l at 32l
  output logic [LANES*32-1:0] operands,
  output logic           operand_valid,
  output logic           operand_group,
  output logic           operand_first,
  output logic           operand_last
);

  localparam int BANKS = SLOTS;

  logic                 read;
  logic [10:0]          offset_hit;
  logic [5:0]           word_select [BANKS];
  logic [SLOTS-1:0]     slot_select [LANES];
  logic                 select_valid;
  logic                 select_zero;
  logic                 select_group;
  logic                 select_first;
  logic                 select_last;
  logic [31:0]          slot_value [BANKS];
  logic [LANES*32-1:0]  operands_next;

  // Slot of lane l is token_offset + l; offset_hit[v+3] marks offset v
  assign read = token_valid & ~token_zero;

  always_comb begin
    for (int v = 0; v < 11; v++) begin
      offset_hit[v] = read & (token_offset == 5'(v - 3));
    end
  end

  // Selects, copied per bank to keep their fan-out local
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 6; k++) begin
        word_select[b][k] <= read & (token_macro == 2'(k / 2)) & (token_pair == k[0]);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_select[l][s] <= offset_hit[s - l + 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= token_valid;
    end
    select_zero <= token_zero;
    select_group <= token_group;
    select_first <= token_first;
    select_last <= token_last;
  end

  // A zero tap keeps the previous weights, since its operands are zero
  assign weight_load = select_valid & ~select_group & ~select_zero;

  // Macro and pair select per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_value[b] = '0;
      for (int k = 0; k < 6; k++) begin
        slot_value[b] = slot_value[b] |
                        ({32{word_select[b][k]}} & read_data[64*(3*b+k/2) + 32*(k%2) +: 32]);
      end
    end
  end

  // Slot select per lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      operands_next[32*l +: 32] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        operands_next[32*l +: 32] = operands_next[32*l +: 32] |
                                    ({32{slot_select[l][s]}} & slot_value[s]);
      end
    end
  end

  // Lane operand registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= select_valid;
    end
    operands <= operands_next;
    operand_group <= select_group;
    operand_first <= select_first;
    operand_last <= select_last;
  end

endmodule
