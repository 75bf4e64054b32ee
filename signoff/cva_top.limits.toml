# Reacher-CVA top: the specification's limits for the top level
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 30,000 cells of the top's own logic
cells = 60000

# The 3% static drop per rail is shared: 1.0% in the tile, 2.0% at the top
[limits]
ir_drop_pct = 2.0

# Signals up to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Assumed power of the kernel store macros
[power]
macro_mw.fakeram_256x64 = 1.4

# Crossings between clk and hclk and the asynchronous core reset: one core period
[timing]
max_delay_ns = 0.68966

# Core clock, 1.45 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.68966
uncertainty_ns = [0.008, 0.020]

# Fabric clock, 350 MHz, asynchronous to the core
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.85714
uncertainty_ns = [0.008, 0.080]

# Scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.080]

# Cost input and output stream
[[timing.port]]
name = ["cost_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.255]
output_ns = [0.0, 0.275]

# AHB-Lite slave and its reset, released synchronously to hclk
[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]

# Drive and load at every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Three passes of 1280x800 at 30 frames/s in 1.45 GHz
[[goal]]
figure = "bench_cycles_per_pixel"
max = 15.73

# Die at RTL freeze: two tiles and the 10.824 um channel across, two tiles
# and the 64.8 um spine high, 477.384 x 375.84 um
[[goal]]
figure = "die_area_um2"
min = 179400
max = 179440
