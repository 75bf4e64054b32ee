# Reacher-CVA tile, the hardened partition: release 2.0, the 1.6 GHz grade
include = "signoff/cva_tile.limits.toml"
design = "designs/cva_tile.json"

# Row-buffer and kernel macros, with our behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Modes, each with its own constraints, which the layout reads too
[[mode]]
name = "func"
sdc = ["constraints/cva_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cva_tile.shift.sdc"]

# Port budgets of the partition, derived from the top's spine registers.
# They are release 1.1's 220 ps until the budgets are derived again at 625 ps.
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

# Scan chain ends in func, timed at the core clock as the top times them
# through the tile's views. Release 1.3's top spent up to 283 ps outside the
# tile on a chain end at SS, so the tile keeps the period less 300 ps.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Core clock of the grade, 1.6 GHz
[[goal]]
figure = "period_ns"
max = 0.625

# Power at the workload at 1.6 GHz: release 1.1's goal at the same energy a
# pixel, its Liberty part of 30.0 mW scaled by 1.6/1.45, on top of the fixed
# 35.4 mW of the 26 SRAMs
[[goal]]
figure = "power_mw"
max = 68.5

# Layout under judgement: the live build by default, or a saved copy by -D
[vars]
synth = "build/synth/cva_tile/cva_tile.v"
layout = "build/cva_tile/9_eco.def"
gds = "build/cva_tile/views/cva_tile.gds"
drop_in = "build/releases/1.3/build/revision/build"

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

# Planted faults in the rounding
[[fault]]
patch = "tests/faults/round_bit_from_s.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/round_at_shift_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_saturate_at_127_round.patch"
fails = "bench"

# Truncation at shift 21, which only the half sums of tile_rows2 meet
[[fault]]
patch = "tests/faults/round_bit_high_shifts.patch"
fails = "bench"

# Control mutants of the tile that survive the bench change no output: each
# has an invariant of the design proved by induction (tests/mutants, make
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

# The tile's claims under the top's mutant proofs: a tile takes every pixel
# inside a row, pushes each of a pass's results once, and has taken all of a
# pass's rows once its last result is out
[[fault]]
patch = "tests/mutants/faults/row_opened_early.patch"
command = "tests/mutants/prove_invariant.sh cva_tile tests/mutants/row_ready_held.sv 8 credit_available gather_blocked window_ready base_idle drained"
says = "not proved: the induction step of row_ready_held fails"

[[fault]]
patch = "tests/mutants/faults/results_pushed_twice.patch"
command = "tests/mutants/prove_invariant.sh cva_tile tests/mutants/pass_results_counted.sv 8 gather_blocked window_ready base_idle"
says = "not proved: the induction step of pass_results_counted fails"

[[fault]]
patch = "tests/mutants/faults/last_row_unwritten.patch"
command = "tests/mutants/prove_invariant.sh cva_tile tests/mutants/pass_pixels_taken.sv 8 gather_blocked window_ready base_idle"
says = "not proved: pass_pixels_taken fails"

# Drop-in for release 1.3. Its tile is release 1.2's ECO layout, which make
# signoff rebuilds from 065734e and holds to runs/release-1.3.sha256 first.
[frozen]
start = "$drop_in/cva_tile/12_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is laid out anew on all layers and keeps release 1.3's ports, pin shapes, pin order and outline, so that it drops into the same socket"
