# Reacher-CVA

Reacher-CVA is a four-tile cost-volume aggregation engine for the fine stage
of a stereo depth network. It refines a 1280x800 cost volume with eight
disparity hypotheses of four INT8 channels per pixel, one 3x3x3 convolution a
pass, and ends the last pass with a soft-argmin to a disparity with four
fractional bits. It is built on ASAP7 with a yield-approved subset of the
standard cells, at 1.45 GHz at the slow corner (SS, 0.63 V, 100 C).

![The routed top of release 1.3: four tiles around the spine](doc/images/cva_top_revision.png)

The block has two levels: `cva_tile`, a hardened partition placed four times
with 26 SRAMs each, and `cva_top`, which holds the spine logic, two kernel
SRAMs and the ports. The plan, the interface and the review are in
[doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst) and
[doc/design_review.rst](doc/design_review.rst); chip integration starts from
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.3 is release 1.2 with ID reading 0x43564132 ("CVA2") instead of
0x43564131 ("CVA1"), made as a metal-only ECO on release 1.2's routed top, and
it replaces release 1.2 for every later use: 1.2 already rounds but reads
"CVA1", so software could not tell it from 1.1. The last character of ID is
the requantizer's function revision, "1" for truncation and "2" for rounding
half up; releases 1.0 to 1.2 read 0x43564131. One `make -j2 signoff SIGNOFF_ARGS=--release` from a clean checkout of commit 065734e (run release-1.3, 106 minutes) rebuilt release 1.1's layouts and release 1.2's ECO byte for byte, checked 1.2's final layouts against their sums, ran the metal ECO, and gave `SIGNOFF PASS cva_tile_round: 30 passed` and `SIGNOFF PASS cva_top_revision: 31 passed` from the 1.3 copy; our own checks on the 1.3 netlists, the top's equivalence proof and the copy check passed, and `signoff lock` passed at the project's root. `make handoff` then gathered the hand-off set. Later commits on main change documents, run records and pictures, and add two mutant proofs under tests/mutants. They change no file that the layouts read; the one sign-off input they touch is the claim pass_end_late.sv, which gained an assertion, and the top's planted fault against it still ends in a failing induction step.

Every 1.3 figure below comes from run release-1.3 unless its row names
another, 1.2's from run release-1.2 (commit 612f1bf), 1.1's from run
release-1.1 (commit 404e9d8) and 1.0's from run release-1.0 (commit d6a1aa5).
Releases are listed by commit in [runs/releases.rst](runs/releases.rst); the
records are [runs/release-1.3.rst](runs/release-1.3.rst),
[runs/release-1.2.rst](runs/release-1.2.rst),
[runs/release-1.1.rst](runs/release-1.1.rst) and
[runs/release-1.0.rst](runs/release-1.0.rst), the ECOs' own runs are in
[runs/eco-revision.rst](runs/eco-revision.rst) and
[runs/eco-round.rst](runs/eco-round.rst), and the table of runs is
[runs/runs.rst](runs/runs.rst).

| Target | Specification | 1.3 | 1.2 | 1.1 | 1.0 |
| --- | --- | --- | --- | --- | --- |
| ID | (1.3) 0x43564132 "CVA2" | 0x43564132 "CVA2" | 0x43564131 "CVA1" | 0x43564131 | 0x43564131 |
| Requantizer | (1.2) rounds half up | rounds half up | rounds half up | truncates | truncates |
| Power at the workload | tile at most 65.4 mW, top at most 270 mW (goals of 1.1) | tile 59.80 mW, top 246.9 mW | tile 59.80, top 246.9 mW | tile 59.10, top 244.1 mW | tile 70.73, top 291.4 mW |
| Core clock, setup at SS | 1.45 GHz, 20 ps uncertainty, 5% OCV | tile +15.2 ps; top +19.0 ps; flat +14.7 ps | tile +15.2; top +19.0; flat +14.7 ps | tile +38.0; top +20.9; flat +16.5 ps | tile +16.0; top +18.3; flat +12.6 ps |
| Hold at SS and FF | met, 8 ps uncertainty; +5 ps at FF (goal of 1.1) | tile +6.8 ps; top +6.3 ps; flat +6.3 ps | tile +6.8; top +6.3; flat +6.3 ps | tile +5.7; top +6.3; flat +6.3 ps | tile +4.2; top +2.2; flat +2.6 ps |
| Fabric clock and scan shift | 350 MHz; 100 MHz | met in both modes at SS and FF; the changed hclk paths keep over 640 ps of setup | met | met | met |
| Scan chain ends in func | (1.2) timed at the core clock at both levels | as 1.2 | tile chain ends held to 350 ps outside the tile | timed at the top only | timed at the top only |
| Cell list | no unapproved master in any netlist | none in either final netlist | none, spares and ECO cells included | none | none |
| SLVT share | at most 32% at each level | tile 18.0%, top 2.7% | tile 18.0%, top 2.7% | tile 16.8%, top 2.7% | tile 8.7%, top 2.3% |
| Hold buffers | under 7% of cell area at each level | tile 1.80%, top 2.48% | tile 1.80%, top 2.48% | tile 1.85%, top 2.50% | tile 1.92%, top 1.56% |
| Throughput | at most 15.73 cycles a pixel | 13.522 on the workload case | 13.522; 13.538 over a whole frame at P = 1 and 3 on the patched RTL | 13.522; 13.538 (full-frame-2) | 13.52; 13.538 (full-frame-1) |
| Tile outline | 3:2 at 62% starting utilization | 1.2's tile, unchanged | 233.28 x 155.52 um, 64.1% after the ECO | the same, 63.7% | the same, 64.1% |
| Tile routing | M1 to M6, one M6 track in three kept free | 1.2's | met, no router marker | met | met |
| Top | mirrored 2x2 around a spine, channel at most 12 um, signals to M7 | 477.384 x 375.84 um die, 10.824 um channel; no router marker | the same | the same | the same |
| Static drop | 1.0% in the tile, 2.0% at the top | tile 0.75%; top 0.45% at the bumps | tile 0.75%; top 0.45% | tile 0.74%; top 0.45% | tile 0.54%; top 0.51% |
| Scan | full scan, chains of about 1,000 flops at most | 8 and 44 chains of at most 908 flops, all shift | 44 chains of at most 908 flops, all shift; spare flops off the chains | 44 chains of at most 908 | 44 chains of at most 909 |
| ECO | (1.2) start cells kept, except what the patch removes; (1.3) metal only, V4 and M5 up unchanged | top: no cell added, removed, moved or resized; 7 nets rerouted, on M1 to M4 and V1 to V3; 3 spares wired in | tile: 2,935 cells added, 1,305 removed, none moved or resized; top: 312 spares added | n/a | n/a |
| Sign-off | SIGNOFF PASS at each level in one clean run | SIGNOFF PASS at both levels from the 1.3 copy (tile 30, top 31 passed), with the lock checked at the root | SIGNOFF PASS at both levels under the ECO's configurations, with the lock checked at the root | SIGNOFF PASS at both levels, with the lock check | SIGNOFF PASS at both levels |

The metal ECO traces the ID select in 1.2's top netlist (the net
`_17014_`, which alone drives ID bits 14, 22 and 30) and wires three spares
of the nearest spine group into bits 0 and 1 of the read data register's
next value. A scratch routing session from 1.2's DEF holds every other net
as special wiring and routes only the seven changed nets, on M2 to M4; their
wiring is spliced into the DEF and checked with the router's rules, and no
filler or repair step runs ([doc/plan.rst](doc/plan.rst), section Release
1.3; [runs/eco-revision.rst](runs/eco-revision.rst)). Before the stage, make
rebuilds release 1.1 and release 1.2 and checks 1.2's final DEF, database and
GDS at both levels against `eco/revision/release-1.2.sha256`. The change is
`eco/revision/revision.patch`, applied after `eco/round/round.patch` to a
copy of the project in build/revision: the ID constant, the interface
notes' ID rows, the top bench's expected ID (the one locked line it changes,
which `scripts/check_copy.py` holds it to) and new tile cases with sums of
exactly 2^20 and 2^20 - 1 at shift 21. The tile is release 1.2's and is
signed off again from the 1.3 copy. The spare cells left are listed in
[doc/integration.rst](doc/integration.rst).

![Release 1.2 and 1.3 around the change, with only the changed nets drawn](doc/images/revision_area_1.2.png)
![](doc/images/revision_area_1.3.png)

Release 1.2's ECO copies the fan-in cones of the requantizer's 128 output registers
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
- Five mutants survive the benches, as in 1.1, and each now has a proof
  (`make mutant-proofs`, ten proofs in CI,
  [tests/mutants/README.rst](tests/mutants/README.rst)). For tile 93, 95
  and 102 and top 100 an invariant makes the mutated value dead, and
  mutant 100's assumption on the pass end is itself proved. Mutant 28 of
  the top changes no port in any cycle. Release 1.3's commit left one
  assumption of its proof open, that a pass opens on an empty pixel bus; a
  later commit on main proves it (pass_opens_empty and pass_pixels_taken).
  Their two planted faults are run by hand, since the sign-off
  configuration of release 1.3 holds only the faults of its own eight
  proofs.
- No reachable sum meets the half at shifts 22 and above, so the directed
  rounding cases sit at shift 21 (2^20 and 2^20 - 1). Shifts 8 to 20 meet no
  sum at the half. To make room, the tile case `tile_rows2` gave up its
  random first pass, so its stall and gap pattern now carries little data;
  random data with halos on both sides is still run by `tile_ring`. The tile
  bench's longest case takes 142,267 of its 200,000-cycle watchdog.
- The scan check passes over every cell named `spare_`. A fix that gives a
  spare flop a function must stitch it into a chain and rename it.
- The interface notes at the project's root keep release 1.2's ID rows,
  because `eco/revision/revision.patch` must apply to them: release 1.3's
  notes, with 0x43564132 in both rows and 0x43564131 named as the value of
  releases 1.0 to 1.2, are the patched copy's (build/revision/doc/interface.rst).
- The metal ECO's frozen check lists no `except`: the three spares it wires
  in keep their masters and places, and the check refuses names that match
  no change. They are named in its reason.
- In the metal stage's scratch session the router marks the ID select's
  held wiring at its own set-aside pins (14 markers); the stage fails on any
  other marker, and the router's check of the spliced DEF finds none.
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
same holds and the ECO's netlists proved equal to the patched RTL. For
release 1.3 it runs the benches of the 1.3 copy, checks release 1.2's final
layouts against their sums, runs the metal stage with the router's check of
the spliced DEF, proves the metal stage's top netlist equal to the patched
RTL and runs the copy check; then the mutant proofs. `.ci/run` in a clean clone of commit 27655d9 (the release commit's files with the two later mutant proofs), with an empty HOME, passed in 24.1 minutes on an otherwise idle machine; nothing had to move out of CI. CI's layouts there came out byte for byte equal to release 1.1's and release 1.2's sums, and in an earlier CI run of the same commit the metal stage's DEF equalled run release-1.3's.

| Command | What it does |
| --- | --- |
| `make -j3 ci` | everything CI runs |
| `make synth-tile synth-top` | synthesis of each level |
| `make route-tile views-tile route-top views-top` | release 1.1's layout to GDS and the views of each level |
| `make round` | release 1.2: the patched copy in build/round, its synthesis, and the ECO of both levels to GDS and the views |
| `make revision` | release 1.3: the copy in build/revision with both patches, its synthesis, release 1.2 checked against its sums, and the metal stage to GDS and the views |
| `make checks` | our own scan shift, reset and flat timing checks (`make round-checks` on 1.2, `make revision-checks` on 1.3) |
| `make signoff` | release 1.3 from a clean build: 1.1's layouts and 1.2's checked against their sums, the metal ECO, the whole sign-off of cva_tile_round and cva_top_revision from the 1.3 copy, our own checks, the top's proof, the copy check and the lock; `SIGNOFF_ARGS=--release` adds the release bars |
| `make signoff-1.2`, `make signoff-1.1` | the sign-off of release 1.2 (from build/round) and of release 1.1 |
| `make handoff` | release 1.3's hand-off set with its manifest in build/handoff/ (`make handoff-1.2` and `make handoff-1.1` for the earlier ones) |
| `make revision-paths`, `make spare-tables` | the hclk paths through the metal change before and after, and the spare tables of the integration notes |
| `make long-bench` | a whole 1280x800 frame through the top's RTL against the model, outside CI (in the copy for 1.2: `make -C build/round BUILD=build long-bench`) |
| `make softargmin-bench` | the soft-argmin alone, 200,000 results a seed against the interface document's formula (in CI) |
| `make mutant-proofs` | the proofs that four surviving mutants change no output |
| `make grade-timing` | setup at SS and hold at FF of release 1.3's routed tile, top and flat netlist at another core period (`GRADE_PERIOD`, 625 ps by default), by register class. It reads a release-1.3 build folder at build/release-1.3 and fails if a file is missing |
| `make power-breakdown` | sign-off's power of each level by group, unit and register group, with the SRAM clock edges a pixel against the least the data flow needs |
| `make power-tile STAGE=6_detail_place` | the flow's own power estimate of a saved stage, from a gate-level run of its netlist on the workload (also `power-top`, and `power-record` for the committed record) |
| `make doc-images doc-images-revision` | the pictures in this file |

Sign-off is the installed `signoff` command, which this project needs; its
configurations are `signoff/cva_tile.toml` and `signoff/cva_top.toml` for
release 1.1, `signoff/cva_tile_round.toml` and `signoff/cva_top_round.toml`
for release 1.2, and `signoff/cva_tile_round.toml` (from the 1.3 copy) and
`signoff/cva_top_revision.toml` for release 1.3, and open items stand in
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
| eco/ | the ECOs: release 1.2's (eco/round) and release 1.3's metal change (eco/revision), each with its patch, planted faults and layout scripts |
| constraints/ | SDC by level and mode |
| cells/ | the approved cell list, generated by scripts/cell_list.py |
| flow/ | floorplan, grid, scan, placement, clock, routing and ECO scripts |
| scripts/ | cell list, netlist, floorplan, route, hand-off and simulation checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
