# Reacher-CVA tile, the hardened partition
include = "signoff/cva_tile.limits.toml"
design = "designs/cva_tile.json"

# Row-buffer and kernel macros, with our behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
