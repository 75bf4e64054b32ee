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
