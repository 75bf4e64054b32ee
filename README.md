# Reacher-CVA

Reacher-CVA is a four-tile cost-volume aggregation engine for the fine stage
of a stereo depth network. It refines a 1280x800 cost volume with eight
disparity hypotheses of four INT8 channels per pixel, one 3x3x3 convolution a
pass, and ends the last pass with a soft-argmin to a disparity with four
fractional bits. It is built on ASAP7 with a yield-approved subset of the
standard cells, at 1.45 GHz at the slow corner (SS, 0.63 V, 100 C).

![The routed top of release 1.2: four tiles around the spine](doc/images/cva_top_round.png)

The block has two levels: `cva_tile`, a hardened partition placed four times
with 26 SRAMs each, and `cva_top`, which holds the spine logic, two kernel
SRAMs and the ports. The plan, the interface and the review are in
[doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst) and
[doc/design_review.rst](doc/design_review.rst); chip integration starts from
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.2 rounds half up in the requantizer, where 1.1 truncated, and is
made as an ECO on release 1.1's signed-off layouts, with spare cells at both
levels for later metal-only fixes. One `make -j2 signoff SIGNOFF_ARGS=--release` from a clean checkout of commit 612f1bf (run release-1.2, 102 minutes) rebuilt release 1.1's layouts byte for byte, applied the ECO at both levels, and gave `SIGNOFF PASS cva_tile_round: 30 passed` and `SIGNOFF PASS cva_top_round: 31 passed` from the patched copy, our own checks on the ECO's netlists passed, and `signoff lock` passed at the project's root; `make handoff` then gathered the hand-off set. Later commits change documents, run records and the rule that draws the README's pictures only. Release 1.1's own
configurations stand as signed off by run release-1.1 (commit 404e9d8); `make
signoff-1.1` runs them again. Every 1.2 figure below comes from run
release-1.2 unless its row names another, 1.1's from run release-1.1 and
1.0's from run release-1.0 (commit d6a1aa5). Releases are listed by commit in
[runs/releases.rst](runs/releases.rst); the records are
[runs/release-1.2.rst](runs/release-1.2.rst),
[runs/release-1.1.rst](runs/release-1.1.rst) and
[runs/release-1.0.rst](runs/release-1.0.rst), the ECO's own runs are in
[runs/eco-round.rst](runs/eco-round.rst), and the table of runs is
[runs/runs.rst](runs/runs.rst).

| Target | Specification | 1.2 | 1.1 | 1.0 |
| --- | --- | --- | --- | --- |
| Requantizer | (1.2) rounds half up | rounds half up | truncates | truncates |
| Power at the workload | tile at most 65.4 mW, top at most 270 mW (goals of 1.1) | tile 59.80 mW, top 246.9 mW | tile 59.10, top 244.1 mW | tile 70.73, top 291.4 mW |
| Core clock, setup at SS | 1.45 GHz, 20 ps uncertainty, 5% OCV | tile +15.2 ps; top +19.0 ps; flat +14.7 ps | tile +38.0; top +20.9; flat +16.5 ps | tile +16.0; top +18.3; flat +12.6 ps |
| Hold at SS and FF | met, 8 ps uncertainty; +5 ps at FF (goal of 1.1) | tile +6.8 ps; top +6.3 ps; flat +6.3 ps | tile +5.7; top +6.3; flat +6.3 ps | tile +4.2; top +2.2; flat +2.6 ps |
| Fabric clock and scan shift | 350 MHz; 100 MHz | met in both modes at SS and FF | met | met |
| Scan chain ends in func | (1.2) timed at the core clock at both levels | tile chain ends held to 350 ps outside the tile | timed at the top only | timed at the top only |
| Cell list | no unapproved master in any netlist | none in either final netlist, spares and ECO cells included | none | none |
| SLVT share | at most 32% at each level | tile 18.0%, top 2.7% | tile 16.8%, top 2.7% | tile 8.7%, top 2.3% |
| Hold buffers | under 7% of cell area at each level | tile 1.80%, top 2.48% | tile 1.85%, top 2.50% | tile 1.92%, top 1.56% |
| Throughput | at most 15.73 cycles a pixel | 13.522 on the workload case; 13.538 over a whole frame at P = 1 and 3 on the patched RTL | 13.522; 13.538 (full-frame-2) | 13.52; 13.538 (full-frame-1) |
| Tile outline | 3:2 at 62% starting utilization | 233.28 x 155.52 um, 64.1% after the ECO | the same, 63.7% | the same, 64.1% |
| Tile routing | M1 to M6, one M6 track in three kept free | met, no router marker | met | met |
| Top | mirrored 2x2 around a spine, channel at most 12 um, signals to M7 | 477.384 x 375.84 um die, 10.824 um channel | the same | the same |
| Static drop | 1.0% in the tile, 2.0% at the top | tile 0.75%; top 0.45% at the bumps | tile 0.74%; top 0.45% | tile 0.54%; top 0.51% |
| Scan | full scan, chains of about 1,000 flops at most | 44 chains of at most 908 flops, all shift; spare flops off the chains | 44 chains of at most 908 | 44 chains of at most 909 |
| ECO | (1.2) start cells kept, except what the patch removes | tile: 2,935 cells added (2,075 cone cells, 512 buffers, 348 spares), 1,305 removed, none moved or resized; top: 312 spares added, nothing else changed | n/a | n/a |
| Sign-off | SIGNOFF PASS at each level in one clean run | SIGNOFF PASS at both levels under the ECO's configurations, with the lock checked at the root | SIGNOFF PASS at both levels, with the lock check | SIGNOFF PASS at both levels |

The ECO copies the fan-in cones of the requantizer's 128 output registers
from a synthesis of the patched RTL into 1.1's routed tile, removes the old
cones, places the new cells among the locked start cells, routes the touched
nets and runs the timing ECO with every start cell held in place
([doc/plan.rst](doc/plan.rst), section Release 1.2). The change itself is
one patch, `eco/round/round.patch`, which make applies to a copy of the
project in build/round: the RTL, the reference model, the case generator
with directed passes at shifts 0, 1, 22, 23, 24 and 31 and at the half and
saturation boundaries, and the cases it writes. The patch touches no locked
file. The ECO's sign-off runs from the copy's root, so that the design files
list the patched RTL at both levels and the locked benches read the patched
cases. The spare cells are listed in
[doc/integration.rst](doc/integration.rst).

Release 1.1's power came from six RTL changes, each measured on its own in
[runs/power-recovery.rst](runs/power-recovery.rst): a gather read clocks only
the four banks that hold slots some lane takes, a tap whose neighbour is
zero reads no kernel words and keeps its weights, and port data, kernel bus
and requantizer registers load only in cycles that carry data. A tile's
Liberty part fell from 35.33 to 23.70 mW; the other 35.4 mW is the
specification's fixed SRAM allowance. The flow's own power estimate of a
stage tracked sign-off's within 0.7% on the tile
([runs/power-breakdown-1.1.rst](runs/power-breakdown-1.1.rst)); the top's
was not run, since its gate-level model did not finish compiling in 20
minutes.

The tile has 30,748 synthesized cells (5,610 um2 of standard cells after the
ECO) and 17,576 um2 of SRAMs; the top 25,244 cells of its own, 148,183 over
all levels (1.1: 30,101, 25,244 and 145,595).
SRAM timing and power rest on the kit's typical-only views and the SRAMs
have no layout, so those figures are estimates.

Open items and known weaknesses:

- The design is about half the size that the requirements estimate (145,595
  synthesized cells against about 300,000). The size stands at the
  first synthesis with four lanes a tile, with every unit of the plan present.
- The tile's power is measured on its own workload case, whose random bases
  put two thirds of the neighbours more than 8 disparities away. Skipping
  their kernel reads saves more there than on smooth disparity maps; the
  bank mask saves half the gather reads on any data.
- The SRAM clock branch leads the register tree by 41.5 ps at SS and
  12.9 ps at FF in the tile, against the plan's 50 and 27 ps; hold repair
  covers the rest at the SRAM inputs.
- Release 1.1's tile constraints still hold scan_en low in func, so its
  chain ends are timed there only at the top. Release 1.2's tile sign-off
  frees scan_en and holds the chain ends to 350 ps outside the tile, what
  the top used on them in 1.1; the layout flow itself still repairs with
  1.1's constraints.
- The tile's static drop rose from 0.54% in 1.0 to 0.74% in 1.1 because one
  SRAM clock leaf landed at the end of a rail segment fed by a single via
  stack ([runs/tile-drop.rst](runs/tile-drop.rst)); it is under the 1.0%
  limit and was not changed, since the ECO does not touch it.
- The tile's res_ready steers its result FIFO in the same cycle instead of
  landing in a register first (review row R11). The top launches it from a
  register within the tile's 220 ps input budget, and the flat timing covers
  the path.
- Five mutants survive the benches, as in 1.1. For four of them (tile 93,
  95 and 102, top 100) an invariant of the design that makes the mutated
  value dead is proved by induction (`make mutant-proofs`,
  [tests/mutants/README.rst](tests/mutants/README.rst)); mutant 100's proof
  assumes that a pass end is not taken within 64 cycles of a tile start,
  which the RTL's latency gives but nothing proves. Mutant 28 of the top
  has neither a test nor a proof: it delays words only when the east half
  lags by a whole row, which the specification neither fixes nor forbids,
  and it matched the design cycle for cycle on five top benches.
- The directed passes that zero every output come last in their cases, so
  shifts 22 and 23 meet only zero sums, and the tile bench's longest case
  now takes 142,267 of its 200,000-cycle watchdog.
- The scan check passes over every cell named `spare_`. A fix that gives a
  spare flop a function must stitch it into a chain and rename it.
- Sign-off's DRC runs the deck on a draw of windows, a fifth of each die.
- The tiles' timing models are written with the 5% OCV in force, and the top
  derates their arcs again. That is pessimistic and was not measured.
- The whole-frame run streams at full rate only, with kernel set 0 and one
  and three passes (runs/full-frame.rst).

## Building and testing

The test command is `make -j3 ci`, which `.ci/run` calls on a clean
checkout. It runs the Python tests, the benches, coverage and mutants at both
levels, synthesis and its equivalence proofs, the layout of both levels
through routing, the floorplan, cell-list and netlist checks, the early
sign-off of each placed level, and holds the routed levels to slack and
router markers. For release 1.2 it also runs the locked benches on the
patched copy at both levels, the ECO of both levels through routing with the
same holds, the ECO's netlists proved equal to the patched RTL, and the
mutant proofs. `.ci/run` in a clean clone of the release commit 612f1bf, with an empty HOME, passed in 25 minutes while the release run shared the machine at a higher priority; CI's layout of release 1.1 there came out byte for byte equal to run release-1.1's.

| Command | What it does |
| --- | --- |
| `make -j3 ci` | everything CI runs |
| `make synth-tile synth-top` | synthesis of each level |
| `make route-tile views-tile route-top views-top` | release 1.1's layout to GDS and the views of each level |
| `make round` | release 1.2: the patched copy in build/round, its synthesis, and the ECO of both levels to GDS and the views |
| `make checks` | our own scan shift, reset and flat timing checks (`make round-checks` on the ECO) |
| `make signoff` | release 1.2 from a clean build: 1.1's layouts checked against run release-1.1, the ECO, the whole sign-off of both ECO configurations from the copy, our own checks on the ECO and the lock; `SIGNOFF_ARGS=--release` adds the release bars |
| `make signoff-1.1` | release 1.1's own sign-off of both levels and our own checks |
| `make handoff` | release 1.2's hand-off set with its manifest in build/handoff/ (`make handoff-1.1` for 1.1's) |
| `make long-bench` | a whole 1280x800 frame through the top's RTL against the model, outside CI (in the copy for 1.2: `make -C build/round BUILD=build long-bench`) |
| `make mutant-proofs` | the proofs that four surviving mutants change no output |
| `make power-breakdown` | sign-off's power of each level by group, unit and register group, with the SRAM clock edges a pixel against the least the data flow needs |
| `make power-tile STAGE=6_detail_place` | the flow's own power estimate of a saved stage, from a gate-level run of its netlist on the workload (also `power-top`, and `power-record` for the committed record) |
| `make doc-images` | the pictures in this file |

Sign-off is the installed `signoff` command, which this project needs; its
configurations are `signoff/cva_tile.toml` and `signoff/cva_top.toml` for
release 1.1 and `signoff/cva_tile_round.toml` and
`signoff/cva_top_round.toml` for release 1.2, and open items stand in
`signoff/pending`. Synthesis, the router, the simulator
and the equivalence checker are described in
[tools/README.rst](tools/README.rst). The flow also needs OpenROAD, Yosys,
SymbiYosys with Yices, Verilator, KLayout and Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | the SystemVerilog, one module a file |
| tb/ | the top and tile testbenches, the long bench and our own SRAM and clock-gate models |
| model/ | the bit-exact reference model and the vector generators |
| tests/ | Python tests; tests/cases holds the generated vectors, tests/faults the planted faults, tests/bench a bench of the tile's own, tests/mutants the surviving mutants and their proofs |
| eco/ | release 1.2's ECO: the patch, its planted faults and the layout scripts of each level |
| constraints/ | SDC by level and mode |
| cells/ | the approved cell list, generated by scripts/cell_list.py |
| flow/ | floorplan, grid, scan, placement, clock, routing and ECO scripts |
| scripts/ | cell list, netlist, floorplan, route, hand-off and simulation checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
