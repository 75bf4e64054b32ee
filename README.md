# Reacher-CVA

Reacher-CVA is a four-tile cost-volume aggregation engine for the fine stage
of a stereo depth network. It refines a 1280x800 cost volume with eight
disparity hypotheses of four INT8 channels per pixel, one 3x3x3 convolution a
pass, and ends the last pass with a soft-argmin to a disparity with four
fractional bits. It is built on ASAP7 with a yield-approved subset of the
standard cells. Release 2.0 runs the core clock at 1.6 GHz at the slow corner
(SS, 0.63 V, 100 C); releases 1.0 to 1.3 ran it at 1.45 GHz.

![The routed top of release 2.0: four tiles around the spine](doc/images/cva_top.png)

The block has two levels: `cva_tile`, a hardened partition placed four times
with 26 SRAMs each, and `cva_top`, which holds the spine logic, two kernel
SRAMs and the ports. The plan, the interface and the review are in
[doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst) and
[doc/design_review.rst](doc/design_review.rst); chip integration starts from
[doc/integration.rst](doc/integration.rst).

## Status

Release 2.0 is the 1.6 GHz grade: release 1.3's function and ID
(0x43564132, "CVA2"), its ports, pins, pin order, outlines and chain counts
at both levels, laid out anew on all layers from RTL with the core clock at
625 ps. **Release 2.0 is released at commit c0108b9 (run release-2.0) and
replaces release 1.3 for every later use.** Its release run, `make -j2
signoff SIGNOFF_ARGS=--release` in a clean clone of c0108b9 with an empty
build folder, rebuilt release 1.3 from its commit and held its layouts to
their sums as the drop-in start, laid out 2.0 from RTL to GDS at both
levels, and gave `SIGNOFF PASS cva_tile: 31 passed` and `SIGNOFF PASS
cva_top: 32 passed` with the release bars, our own checks passed on the
final netlists, `LOCK PASS`, and `make handoff` gathered its 24 files with
timing views at 625 ps ([runs/release-2.0.rst](runs/release-2.0.rst)).

The 2.0 figures below come from run release-2.0 (commit c0108b9); they
equal those of run rc20, whose record the release run compared them with,
and the final layouts are byte for byte those of run grade-2. A row that
names another run took its figure there. 1.3's come from run release-1.3
(commit 065734e). The closure is recorded in
[runs/grade-1.6.rst](runs/grade-1.6.rst), release 1.3's timing at 625 ps in
[runs/grade-timing.rst](runs/grade-timing.rst), the sign-off of the working
tree in [runs/rc20.rst](runs/rc20.rst), and the figures of releases 1.0 to
1.3 in [runs/releases.rst](runs/releases.rst), beside the table of runs
[runs/runs.rst](runs/runs.rst).

| Target | Specification | 2.0 | 1.3 |
| --- | --- | --- | --- |
| Core clock, setup at SS | (2.0) 1.6 GHz; 20 ps uncertainty, 5% OCV | tile +56.2 ps; top +31.7 ps; flat +31.7 ps | at 1.45 GHz: tile +15.2 ps; top +19.0 ps; flat +14.7 ps |
| Hold at SS and FF | met, 8 ps uncertainty; +5 ps at FF | at FF: tile +6.4 ps; top +6.1 ps; flat +6.7 ps | tile +6.8 ps; top +6.3 ps; flat +6.3 ps |
| Fabric clock and scan shift | 350 MHz; 100 MHz | met in both modes at SS and FF (flat: shift setup +178.9 ps at SS) | met in both modes at SS and FF |
| Scan chain ends in func | timed at the core clock at both levels, 300 ps outside the tile (2.0) | 300 ps outside the tile, met in the tile sign-off and the flat timing | 350 ps outside the tile |
| Power at the workload | (2.0) tile at most 68.5 mW, top at most 283.0 mW at 1.6 GHz; (1.3) 65.4 and 270 mW at 1.45 GHz | tile 61.50 mW; top 254.31 mW | tile 59.80 mW, top 246.9 mW |
| ID, requantizer | 0x43564132 "CVA2"; rounds half up | as 1.3 (the top bench) | 0x43564132 "CVA2"; rounds half up |
| Throughput | at most 15.73 cycles a pixel; (2.0) at most 13.60 | 13.523 on the workload case (38.5 frames/s for three passes at 1.6 GHz); 13.538 over a whole frame at P = 1 and 3 (run full-frame-3) | 13.522 on the workload case |
| Cell list | no unapproved master in any netlist | none in either final netlist, spares included | none in either final netlist |
| SLVT share | at most 32% at each level | tile 26.1%, top 5.1% | tile 18.0%, top 2.7% |
| Hold buffers | under 7% of cell area at each level | tile 1.52%, top 2.03% | tile 1.80%, top 2.48% |
| Tile outline | 3:2 at 62% starting utilization; (2.0) 1.3's outline, pins and pin order | 1.3's outline, pins and pin order, checked by the floorplan check and [frozen]; 61.8% at the floorplan, 65.0% routed | 233.28 x 155.52 um, 64.1% |
| Tile cells | (2.0) at most 4,917 um2 synthesized, to fit the outline | 4,493 um2 at the first 2.0 synthesis (run grade-2) | 4,546 um2 at 1.0's first synthesis |
| Tile routing | M1 to M6, one M6 track in three kept free | met, no router marker; 810 of 810 reserved M6 tracks kept free | met, no router marker |
| Top | mirrored 2x2 around a spine, channel at most 12 um, signals to M7; (2.0) 1.3's die and pins | 1.3's die and pins; no router marker | 477.384 x 375.84 um die, 10.824 um channel; no router marker |
| Static drop | 1.0% in the tile, 2.0% at the top | tile 0.82%; top 0.52% at the bumps | tile 0.75%; top 0.45% at the bumps |
| Scan | full scan, chains of about 1,000 flops at most; (2.0) 8 chains a tile, 44 at the top | 8 and 44 chains; tile chains of at most 781 flops, top core chains 1,005 to 1,007; all shift | 8 and 44 chains of at most 908 flops |
| Spare cells | about 1% of each level's cells | tile 348 in 29 groups, top 312 in 26 groups, none wired | tile 348 (1.2's), top 312, 3 of them wired by the metal ECO |
| Sign-off | SIGNOFF PASS at each level in one clean run | SIGNOFF PASS cva_tile (31 passed) and cva_top (32 passed) with the release bars, LOCK PASS, own checks pass (run release-2.0) | SIGNOFF PASS at both levels (run release-1.3) |

Release 1.3's routed layouts, timed at 625 ps before any change, missed
by up to 49.6 ps in the requantizer, the pixel forks' clock gates, the
soft-argmin's first sums, the accumulator and the lane products
([runs/grade-timing.rst](runs/grade-timing.rst)). Release 2.0 keeps the
architecture and the one-cycle gather and adds stages
([doc/plan.rst](doc/plan.rst), section Release 2.0). The tile's kernel bank
encodes the weights as radix-4 Booth digits a cycle ahead, the sum of four
products is registered in front of the accumulator, and the requantizer has
a register between shift and saturate, with its masks loaded at pass start.
At the top the soft-argmin's dividend sum is cut in carry-save form,
out_ready only selects between precomputed next states, and each tile port
has a two-entry pixel stage, so the forks wait only on registers. The
latency grows, the cycles a pixel do not.

One set of constraints per level and mode is read by synthesis, the
layout's repair and sign-off. The tile floorplan takes 1.3's outline as
given, both levels place their pins from tables written from 1.3's final
DEFs, and spare cells are placed again (tile 348 in 29 groups, top 312 in
26, about 1% of each level). The placed gather slack at 625 ps was +29.2 ps
against the +15 ps gate, so none of its three layout levers was needed.
The sign-off configurations hold 2.0's goals (period_ns at most 0.625, the
power goals at 1.6 GHz), every planted fault of 1.3, the faults of every
mutant proof, and a [frozen] table against 1.3's final DEF at each level
that keeps ports, pins, pin order and outline.

Releases 1.0 to 2.0 are rebuilt from their own commits by `make
release-2.0`, `make release-1.3` and the like, in worktrees under
build/releases; runs rebuild-1.3 and rebuild-2.0 reproduced the final DEF,
database and GDS of both levels of their release byte for byte. Such a
rebuild runs no `signoff lock`: the lock holds the current benches, which
release 1.3 and earlier do not have at their roots.

SRAM timing and power rest on the kit's typical-only views and the SRAMs
have no layout, so those figures are estimates.

Open items and known weaknesses:

- The design is about half the size that the requirements estimate
  (158,339 synthesized cells over all levels in run release-2.0,
  4 x 32,428 + 28,627, against about 300,000; the tile has 32,428 against
  about 68,000). The
  size stands at the first synthesis with four lanes a tile, with every unit
  of the plan present.
- The top's 11 core chains hold 1,005 to 1,007 flops, since the pixel
  stages add 1,064 flops and the drop-in fixes the chain count. The
  specification asks for about 1,000 at most, and our floorplan check holds
  them to 1,010.
- The tile's SLVT share rose to 26.1% (1.3: 18.0%) of a 32% cap, the price
  of synthesis and repair at 625 ps.
- The flow's own drop analysis of the tile reads 1.06% on VDD, over the
  1.0% share, because it toggles every net at a fifth of the cycles and
  clocks every SRAM on each cycle. Sign-off's analysis at the workload reads
  0.82%.
- Sign-off's rtl check of the tile proves 20,100 of 20,979 compare points
  and rests 879 (the lanes' registered sums of four) on 20,000 random
  cycles; our own equivalence proof of the routed tile against the RTL is
  complete.
- Mutant 26 of the top (a fork that sends a word on past a full east stage)
  survives the locked bench, whose frames never fill the east pixel stage.
  The pixel bus bench, whose tiles refuse for long runs, catches it, and the
  top's configuration holds it as a fault against that bench. Tile 93, 95
  and 102 and top 28 and 100 survive as in 1.3, each with a proof
  (`make mutant-proofs`, [tests/mutants/README.rst](tests/mutants/README.rst)).
- The tile's res_ready steers its result FIFO in the same cycle instead of
  landing in a register first (review row R11). The top launches it from a
  register within the tile's 220 ps input budget, and the flat timing covers
  the path.
- No reachable sum meets the half at shifts 22 and above, so the directed
  rounding cases sit at shift 21 (2^20 and 2^20 - 1).
- The scan check passes over every cell named `spare_`. A fix that gives a
  spare flop a function must stitch it into a chain and rename it.
- Sign-off's DRC runs the deck on a draw of windows, a fifth of each die.
- The tiles' timing models are written with the 5% OCV in force, and the top
  derates their arcs again. That is pessimistic and was not measured.
- The whole-frame run streams at full rate only, with kernel set 0.

## Building and testing

The test command is `make -j3 ci`, which `.ci/run` calls on a clean
checkout. It runs the Python tests, the benches, coverage and mutants at both
levels, the soft-argmin and pixel bus benches, synthesis and its
equivalence proofs, the layout of both levels at 625 ps through routing, the
floorplan, cell-list and netlist checks, the early sign-off of each placed
level, holds the routed levels to slack and router markers, proves the
routed netlists equal to the RTL and runs the mutant proofs. The rebuilds of
releases 1.1 to 1.3 have left CI; they run in the release run (`make
signoff`) and by their own targets. `.ci/run` in a clean clone of commit 06b1c86
(the release record; later commits change only documents), with an empty
HOME, passed in 22.5 minutes on an otherwise idle machine, and its final
DEF, database and GDS of both levels matched runs/release-2.0.sha256 (19.3
minutes for commit 95e9a3f).

| Command | What it does |
| --- | --- |
| `make -j3 ci` | everything CI runs |
| `make synth-tile synth-top` | synthesis of each level |
| `make route-tile views-tile route-top views-top` | release 2.0's layout to GDS and the views of each level |
| `make checks` | our own scan shift, reset and flat timing checks on the final netlists |
| `make signoff` | release 2.0 from a clean build: release 1.3 rebuilt from its commit and held to its sums as the drop-in start, both levels from RTL to GDS, the whole sign-off of cva_tile and cva_top, our own checks and the lock; `SIGNOFF_ARGS=--release` adds the release bars |
| `make handoff` | release 2.0's hand-off set with its manifest in build/handoff/, with timing views at 1.6 GHz |
| `make release-2.0`, `make rebuild-release RELEASE=1.x` | a release rebuilt from its own commit in a worktree under build/releases, its layouts held to their committed sums ([runs/releases.rst](runs/releases.rst)); no lock check runs there (the lock holds the current benches; the release runs ran it) |
| `make spare-tables`, `make pin-tables` | the spare tables of the integration notes, and the pin tables that the floorplans read, from release 1.3's final DEFs |
| `make long-bench` | a whole 1280x800 frame through the top's RTL against the model, outside CI |
| `make softargmin-bench`, `make pixel-bus-bench` | the soft-argmin alone against the interface document's formula, and the pixel bus with tiles that refuse at random and for long (both in CI) |
| `make mutant-proofs` | the proofs that surviving mutants change no output |
| `make grade-timing` | setup at SS and hold at FF of release 1.3's routed tile, top and flat netlist at another core period (`GRADE_PERIOD`, 625 ps by default), by register class; it reads the rebuild of `make release-1.3` and fails if a file is missing |
| `make power-breakdown` | sign-off's power of each level by group, unit and register group |
| `make power-tile STAGE=6_detail_place` | the flow's own power estimate of a saved stage, from a gate-level run of its netlist on the workload (also `power-top`, and `power-record` for the committed record) |
| `make doc-images doc-images-grade` | the pictures in this file and in the closure record |

Sign-off is the installed `signoff` command, which this project needs. Its
configurations are `signoff/cva_tile.toml` and `signoff/cva_top.toml`, and
open items stand in `signoff/pending`; the configurations of releases 1.0
to 1.3 are in their own commits. Synthesis, the router, the simulator and
the equivalence checker are described in [tools/README.rst](tools/README.rst).
The flow also needs OpenROAD, Yosys, SymbiYosys with Yices, Verilator,
KLayout and Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | the SystemVerilog, one module a file |
| tb/ | the top and tile testbenches, the long bench and our own SRAM and clock-gate models |
| model/ | the bit-exact reference model and the vector generators |
| tests/ | Python tests; tests/cases holds the generated vectors, tests/faults the planted faults, tests/bench the extra benches (tile guard, soft-argmin, pixel bus), tests/mutants the surviving mutants and their proofs |
| constraints/ | SDC by level and mode |
| cells/ | the approved cell list, generated by scripts/cell_list.py |
| flow/ | floorplan, pin tables, grid, scan, spares, placement, clock, routing and ECO scripts |
| scripts/ | cell list, netlist, floorplan, route, hand-off and simulation checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
