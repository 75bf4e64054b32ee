# Reacher-CVA tile: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 68,000 cells of one tile
cells = 136000

# The 3% static drop per rail is shared: 1.0% in the tile, 2.0% at the top
[limits]
ir_drop_pct = 1.0

# Tile routing on M1 to M6; supply pins on M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Assumed macro power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 1.4
macro_mw.fakeram7_128x64 = 0.9

# Core clock, 1.45 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.68966
uncertainty_ns = [0.008, 0.020]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Drive and load at every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Outline at RTL freeze: the 3:2 tile of 233.28 x 155.52 um that the 62%
# starting utilization gives for the synthesized cell area and the 26 SRAMs
[[goal]]
figure = "die_area_um2"
min = 36270
max = 36290
