# Reacher-CVA top: four tiles around the spine
include = "signoff/cva_top.limits.toml"
design = "designs/cva_top.json"

# Kernel store macros at the top, row-buffer and kernel macros in the tiles
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/cva_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cva_top.shift.sdc"]

# Scan chain ends: held still in func, the tester's 40% of the period in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports keep their functional budgets in shift
[[timing.port]]
name = ["cost_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 0.255]
output_ns = [0.0, 0.275]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]

# The tile, hardened at its own level and placed four times
[[macro]]
name = "cva_tile"
lef = "build/cva_tile/views/cva_tile.lef"
gds = "build/cva_tile/views/cva_tile.gds"
lib = { slow = "build/cva_tile/views/cva_tile_slow.lib", typical = "build/cva_tile/views/cva_tile_typical.lib", fast = "build/cva_tile/views/cva_tile_fast.lib" }

# Layout under judgement: the live build by default, or a saved copy by -D
[vars]
synth = "build/synth/cva_top/cva_top.v"
layout = "build/cva_top/9_eco.def"
gds = "build/cva_top/views/cva_top.gds"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

# Scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops, stitches the chains, opens the inferred clock gates and gates each scan output with scan_en"
