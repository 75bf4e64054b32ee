# Reacher-CVA tile, release 1.2: the rounding requantizer as an ECO on release
# 1.1's routed tile. Run from the root of the patched copy (make signoff-round).
include = ["signoff/cva_tile.limits.toml", "eco/round/cva_tile_removed.toml"]
design = "designs/cva_tile.json"

# Row-buffer and kernel macros, with our behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Modes, each with its own constraints
# Functional mode times the chain ends at the core clock, as the top does
# through the tile's views (constraints/cva_tile.func_chain_ends.sdc)
[[mode]]
name = "func"
sdc = ["constraints/cva_tile.func.sdc", "constraints/cva_tile.func_chain_ends.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cva_tile.shift.sdc"]

# Port budgets of the partition, derived from the top's spine registers
[[timing.port]]
name = ["rst_n", "pix_*", "kern_*", "ctl_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.22]
output_ns = [0.0, 0.22]

# In shift the same spine registers drive and take these ports over the same
# wire, so the outside share of each path keeps its functional 220 ps
[[timing.port]]
name = ["rst_n", "pix_*", "kern_*", "ctl_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 0.22]
output_ns = [0.0, 0.22]

# Scan chain ends in func: in release 1.1 the top spent up to 350 ps outside
# the tile on a chain end at SS (its scan port budget, the pins on the south
# edge and the route to the tile), so the tile keeps the rest of the period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Power at the workload: the Liberty part of release 1.0's 70.73 mW less 15%,
# on top of the fixed 35.4 mW of the 26 SRAMs
[[goal]]
figure = "power_mw"
max = 65.4

# The ECO's final stage in the copy's build folder
[vars]
synth = "build/synth/cva_tile/cva_tile.v"
layout = "build/cva_tile/12_eco.def"
gds = "build/cva_tile/views/cva_tile.gds"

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

# Planted faults in the power savings of the gather and the kernel reads
[[fault]]
patch = "tests/faults/bank_mask_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/kernel_skip_wrong_neighbour.patch"
fails = "bench"

# The guard that keeps the kernel reads at a pixel's last tap, shown needed
# at a row's last pixel by a bench of its own
[[extra_bench]]
top = "cva_tile_guard_tb"
files = ["tests/bench/cva_tile_guard_tb.sv"]
plusargs = ["+test=guard_top", "+test=guard_far +seed=3"]

# The bench check runs only the design's bench, so this fault runs the extra
# one itself
[[fault]]
patch = "tests/faults/kernel_skip_no_pixel_end_guard.patch"
command = "tests/bench/run.sh cva_tile cva_tile_guard_tb tests/bench/cva_tile_guard_tb.sv +test=guard_top '+test=guard_far +seed=3'"
says = "FAIL  +test=guard_top"

# Three control mutants that survive the bench change no output: each has an
# invariant of the design proved by induction (tests/mutants, make
# mutant-proofs), and each proof fails on a fault planted against it
[[fault]]
patch = "tests/mutants/faults/last_pixel_held.patch"
command = "tests/mutants/prove_invariant.sh cva_tile tests/mutants/last_pixel_kept.sv"
says = "not proved: the induction step of last_pixel_kept fails"

[[fault]]
patch = "tests/mutants/faults/prepare_skipped.patch"
command = "tests/mutants/prove_invariant.sh cva_tile tests/mutants/next_column_no_reset.sv"
says = "not proved: next_column_no_reset fails"

[[fault]]
patch = "tests/mutants/faults/fetch_word_unbounded.patch"
command = "tests/mutants/prove_invariant.sh cva_tile tests/mutants/base_idle_arriving.sv"
says = "not proved: the induction step of base_idle_arriving fails"

# Planted faults in the rounding
[[fault]]
patch = "eco/round/faults/round_bit_from_s.patch"
fails = "bench"

[[fault]]
patch = "eco/round/faults/round_at_shift_zero.patch"
fails = "bench"

[[fault]]
patch = "eco/round/faults/no_saturate_at_127_round.patch"
fails = "bench"

# Release 1.1's routed tile is the start. The cells that the new cones replace
# are listed under except in the included file, which the ECO writes.
[frozen]
start = "build/cva_tile/start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO replaces only the fan-in cones of the requantizer's low and saturate registers and adds spare cells; every start cell keeps its place, resized ones included"
