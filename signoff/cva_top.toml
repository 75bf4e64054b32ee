# Reacher-CVA top, four tiles around the spine: release 2.1, the 1.6 GHz grade
include = ["signoff/cva_top.limits.toml", "signoff/cva_top.bumps.toml"]
design = "designs/cva_top.json"

# Kernel store macros at the top, row-buffer and kernel macros in the tiles
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Modes, each with its own constraints, which the layout reads too
[[mode]]
name = "func"
sdc = ["constraints/cva_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cva_top.shift.sdc"]

# Scan chain ends: timed in func at the core clock with 0.1 ns at the port,
# and with the tester's 40% of the period in shift, where scan_en is timed too
[[timing.port]]
name = ["scan_in*", "scan_out*"]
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
lef = "$tile_views/cva_tile.lef"
gds = "$tile_views/cva_tile.gds"
lib = { slow = "$tile_views/cva_tile_slow.lib", typical = "$tile_views/cva_tile_typical.lib", fast = "$tile_views/cva_tile_fast.lib" }
report = "build/signoff/cva_tile/report.json"

# Core clock of the grade, 1.6 GHz
[[goal]]
figure = "period_ns"
max = 0.625

# Power at the workload at 1.6 GHz: four tiles, the kernel store and the
# spine. Release 1.1's goal at the same energy a pixel: its Liberty part of
# 125.6 mW scaled by 1.6/1.45, on top of the fixed 144.4 mW of the SRAMs.
[[goal]]
figure = "power_mw"
max = 283.0

# Layout under judgement: the live build by default, or a saved copy by -D
[vars]
tile_views = "build/cva_tile/views"
synth = "build/synth/cva_top/cva_top.v"
layout = "build/cva_top/9_eco.def"
gds = "build/cva_top/views/cva_top.gds"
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

# Crossings between clk and hclk, and the asynchronous core reset
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.cmd_req", "u_core_link.cmd_ack", "u_core_link.reset_status", "u_frame_control.held_set", "u_frame_control.busy"]
reason = "the command handshake's request and acknowledge, and the core's reset state, busy flag and held kernel set, each through two flops of cva_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
reason = "rst_n is asynchronous at its port and synchronized by two flops before it resets the core"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cmd_word", "u_ahb_slave.cmd_address", "u_ahb_slave.cmd_kernel"]
reason = "command data held in the fabric, without reset, from before the request rises until the acknowledge falls; the core reads it only while its synchronized request is high"

# The slave tells transfers from IDLE and BUSY by htrans[1] alone
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are handled alike, and IDLE and BUSY alike, so only htrans[1] is read"

# The divider's valid chain in the soft-argmin
# Without this entry the rtl check finds no partner for div_valid[1], nor for
# the netlist's s4_valid, and compares the rest of the chain as different. The
# netlist keeps every stage as a register of its own.
[[retimed]]
registers = ["u_output.u_softargmin.div_valid"]
reason = "the rtl check does not pair the divider's valid stages, whose first element is the wire s4_valid, with the netlist's registers by name; the equivalence checker proves the synthesized netlist equal to the RTL, and sign-off's equiv proves the final netlist equal to it"

# Planted faults, each undoing the fix of one serious design review finding
[[fault]]
patch = "tests/faults/first_pass_unloaded.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fabric_reset_synchronized.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pending_access_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_open_after_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/armed_before_reset_status.patch"
fails = "bench"

# The identifier, planted wrong both ways
[[fault]]
patch = "tests/faults/id_keeps_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/id_misses_bit1.patch"
fails = "bench"

# A planted fault in the tile's rounding, caught at the top too
[[fault]]
patch = "tests/faults/round_bit_from_s.patch"
fails = "bench"

# The kernel store's surviving mutant (100) changes no output: an invariant
# of the design, proved by induction with pass_end_taken cut (tests/mutants),
# and the proof fails on a fault planted against it
[[fault]]
patch = "tests/mutants/faults/arm_ignores_broadcast.patch"
command = "tests/mutants/prove_invariant.sh cva_top tests/mutants/read_layer_follows.sv 8 pass_end_taken tiles_busy start cmd_word"
says = "not proved: read_layer_follows fails"

# Mutant 28 of the top changes no port in any cycle: proved against a copy of
# the mutant's west fork and east stage, resting on the tiles taking every
# pixel inside a row and on a pass opening only with the pixel bus empty.
# Mutant 100's assumption that no pass end is taken within 64 cycles of a
# tile start rests on the tiles' count of results. The tile's claims are in
# cva_tile.toml; each proof fails on a fault planted against it.
[[fault]]
patch = "tests/mutants/faults/fork_offers_held.patch"
command = "tests/mutants/prove_invariant.sh cva_top tests/mutants/west_onward_stuck.sv 8 pix_ready pass_open frame_rows"
says = "not proved: the induction step of west_onward_stuck fails"

# Mutant 26 of the top sends a word on past a full east stage. The locked
# bench's frames never fill that stage, so the pixel bus bench, whose tiles
# refuse for long runs, answers it.
[[fault]]
patch = "tests/mutants/onward_ready_ignored.patch"
command = "tests/bench/run.sh cva_top cva_pixel_bus_tb tests/bench/cva_pixel_bus_tb.sv +test=open '+test=stalls +seed=1' '+test=long_stalls +seed=2'"
says = "FAIL  +test=stalls"

[[fault]]
patch = "tests/mutants/faults/pass_end_held.patch"
command = "tests/mutants/prove_invariant.sh cva_top tests/mutants/pass_end_late.sv 8 res_valid res_data tile_ctl_busy start cmd_word u_output.result_valid u_output.result_tag"
says = "not proved: the induction step of pass_end_late fails"

[[fault]]
patch = "tests/mutants/faults/port_closes_late.patch"
command = "tests/mutants/prove_invariant.sh cva_top tests/mutants/pass_opens_empty.sv 8 pix_ready tile_ctl_busy res_valid res_ready pass_end_taken start cmd_word broadcast_busy"
says = "not proved: the induction step of pass_opens_empty fails"

# Drop-in for release 1.3. Its top is the metal stage of 1.3, which make
# signoff rebuilds from 065734e and holds to runs/release-1.3.sha256 first.
[frozen]
start = "$drop_in/cva_top/13_revision.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.6 GHz grade is laid out anew on all layers and keeps release 1.3's ports, pin shapes, pin order and outline, so that it drops into the same socket"
