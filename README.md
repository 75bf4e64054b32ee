# Reacher-CVA

Reacher-CVA is a four-tile cost-volume aggregation engine for the fine stage
of a stereo depth network. It refines a 1280x800 cost volume with eight
disparity hypotheses of four INT8 channels per pixel, one 3x3x3 convolution a
pass, and ends the last pass with a soft-argmin to a disparity with four
fractional bits. It is built on ASAP7 with a yield-approved subset of the
standard cells. Releases 2.0 and 2.1 run the core clock at 1.6 GHz at the
slow corner (SS, 0.63 V, 100 C); releases 1.0 to 1.3 ran it at 1.45 GHz.

![The routed top of release 2.1: four tiles around the spine](doc/images/cva_top.png)

The block has two levels: `cva_tile`, a hardened partition placed four times
with 26 SRAMs each, and `cva_top`, which holds the spine logic, two kernel
SRAMs and the ports. The plan, the interface and the review are in
[doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst) and
[doc/design_review.rst](doc/design_review.rst); chip integration starts from
[doc/integration.rst](doc/integration.rst).

## Status

Release 2.1 is release 2.0 with the top's constraints and sign-off
configuration corrected: hclk at 2857.14 ps (350 MHz; 2.0 had 2857.2 ps),
scan_en timed in the shift mode from the pin to every load, setup and hold,
and the soft-argmin's datapath proved register by register at sign-off. It
has 2.0's RTL, function and ID (0x43564132, "CVA2"), 2.0's tile byte for
byte, and release 1.3's ports, pins, pin order, outlines and chain counts at
both levels. The top is laid out again from synthesis, with the tiles'
scan_en pins on a branch of their own. **Release 2.1 is released at commit
538c1d1 (run release-2.1) and replaces releases 1.3 and 2.0 for every later
use.** Its release run, `make -j2 signoff SIGNOFF_ARGS=--release` in a clean
clone of 538c1d1 with an empty build folder, rebuilt release 1.3 from its
commit and held its layouts to their sums as the drop-in start, laid out
both levels from RTL to GDS, and gave `SIGNOFF PASS cva_tile: 31 passed`
and `SIGNOFF PASS cva_top: 32 passed` with the release bars in 46
minutes; our own checks passed on the final netlists, `LOCK PASS`, and
`make handoff` gathered its 24 files with timing views at 625 ps
([runs/release-2.1.rst](runs/release-2.1.rst)).

The 2.1 figures below come from run release-2.1 (commit 538c1d1); they
equal those of run rc21, whose record the release run compared them with,
and its final layouts are byte for byte those of run scan-en-2
([runs/scan-en.rst](runs/scan-en.rst)). The 2.0 figures come from run
release-2.0 (commit c0108b9). A row that names another run took its figure
there. The 1.6 GHz closure is recorded in
[runs/grade-1.6.rst](runs/grade-1.6.rst), release 1.3's timing at 625 ps in
[runs/grade-timing.rst](runs/grade-timing.rst), and the figures of releases
1.0 to 2.0 in [runs/releases.rst](runs/releases.rst), beside the table of
runs [runs/runs.rst](runs/runs.rst).

| Target | Specification | 2.1 | 2.0 |
| --- | --- | --- | --- |
| Core clock, setup at SS | (2.0) 1.6 GHz; 20 ps uncertainty, 5% OCV | tile +56.2 ps; top +24.5 ps; flat +20.8 ps | tile +56.2 ps; top +31.7 ps; flat +31.7 ps |
| Hold at SS and FF | met, 8 ps uncertainty; +5 ps at FF | at FF: tile +6.4 ps; top +6.1 ps; flat +6.2 ps | at FF: tile +6.4 ps; top +6.1 ps; flat +6.7 ps |
| Fabric clock | 350 MHz (2857.14 ps) | 2857.14 ps; met in both modes at SS and FF | 2857.2 ps, 0.06 ps slower than required; met |
| Scan shift and scan_en | 100 MHz; (2.1) scan_en timed from its pin with the tester's 4 ns, and at most 4.5 ns outside each tile | met at SS and FF (flat: shift setup +175.6 ps at SS); scan_en slack +1,154.7 ps setup at SS, +9.5 ps hold at FF; 4,308 to 4,411 ps at the tiles at SS (flat timing) | shift met; scan_en held constant in both modes, its tree not timed |
| Scan chain ends in func | timed at the core clock at both levels, 300 ps outside the tile (2.0) | 300 ps outside the tile, met in the tile sign-off and the flat timing | as 2.1 |
| Power at the workload | (2.0) tile at most 68.5 mW, top at most 283.0 mW at 1.6 GHz | tile 61.50 mW; top 254.37 mW | tile 61.50 mW; top 254.31 mW |
| ID, requantizer | 0x43564132 "CVA2"; rounds half up | as 1.3 (the top bench) | as 1.3 |
| Throughput | at most 15.73 cycles a pixel; (2.0) at most 13.60 | 13.523 on the workload case (38.5 frames/s for three passes at 1.6 GHz); 13.538 over a whole frame at P = 1 and 3 (run full-frame-3, same RTL) | as 2.1 |
| Cell list | no unapproved master in any netlist | none in either final netlist, spares included | none in either final netlist |
| SLVT share | at most 32% at each level | tile 26.1%, top 6.4% | tile 26.1%, top 5.1% |
| Hold buffers | under 7% of cell area at each level | tile 1.52%, top 2.49% | tile 1.52%, top 2.03% |
| Tile outline | 3:2 at 62% starting utilization; (2.0) 1.3's outline, pins and pin order | 1.3's outline, pins and pin order, checked by the floorplan check and [frozen]; 61.8% at the floorplan, 65.0% routed | as 2.1 |
| Tile cells | (2.0) at most 4,917 um2 synthesized, to fit the outline | 4,493 um2 at the first 2.0 synthesis (run grade-2) | as 2.1 |
| Tile routing | M1 to M6, one M6 track in three kept free | met, no router marker; 810 of 810 reserved M6 tracks kept free | as 2.1 |
| Top | mirrored 2x2 around a spine, channel at most 12 um, signals to M7; (2.0) 1.3's die and pins | 1.3's die and pins; no router marker | 1.3's die and pins; no router marker |
| Static drop | 1.0% in the tile, 2.0% at the top | tile 0.82%; top 0.77% at the bumps | tile 0.82%; top 0.52% at the bumps |
| Scan | full scan, chains of about 1,000 flops at most; (2.0) 8 chains a tile, 44 at the top | 8 and 44 chains; tile chains of at most 781 flops, top core chains 1,005 to 1,007; all shift | as 2.1 |
| Spare cells | about 1% of each level's cells | tile 348 in 29 groups, top 312 in 26 groups, none wired | as 2.1 |
| Sign-off | SIGNOFF PASS at each level in one clean run | SIGNOFF PASS cva_tile (31 passed) and cva_top (32 passed) with the release bars, LOCK PASS, own checks pass (run release-2.1) | SIGNOFF PASS cva_tile (31 passed) and cva_top (32 passed) with the release bars, LOCK PASS, own checks pass (run release-2.0) |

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

Releases 1.0 to 2.1 are rebuilt from their own commits by `make
release-2.1`, `make release-1.3` and the like, in worktrees under
build/releases; runs rebuild-1.3 and rebuild-2.0 reproduced the final DEF,
database and GDS of both levels of their release byte for byte. Such a
rebuild runs no `signoff lock`: the lock holds the current benches, which
release 1.3 and earlier do not have at their roots.

SRAM timing and power rest on the kit's typical-only views and the SRAMs
have no layout, so those figures are estimates.

Open items and known weaknesses:

- The design is about half the size that the requirements estimate
  (158,339 synthesized cells over all levels in runs release-2.0 and
  release-2.1,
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
- scan_en is timed in the shift mode only. The functional mode holds it at
  0, and the SoC must tie it there in use.
- The tiles' constraints leave scan_en 4.5 ns outside each tile, and the
  top keeps to it with 89 ps to spare at SS (4,411 ps at u_tile2). Only the
  flat timing checks that share; the top's sign-off times scan_en into each
  tile's timing view, whose setup of about 1 ns is what the tile needs.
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
signoff`) and by their own targets. `.ci/run` in a clean clone of commit c5955c0
(the release 2.1 record; later commits change only documents), with an empty
HOME, passed in 11.6 minutes on an otherwise idle machine, and its final
DEF, database and GDS of both levels matched runs/release-2.1.sha256.

| Command | What it does |
| --- | --- |
| `make -j3 ci` | everything CI runs |
| `make synth-tile synth-top` | synthesis of each level |
| `make route-tile views-tile route-top views-top` | the layout of both levels to GDS and the views of each level |
| `make checks` | our own scan shift, reset and flat timing checks on the final netlists |
| `make signoff` | the design from a clean build: release 1.3 rebuilt from its commit and held to its sums as the drop-in start, both levels from RTL to GDS, the whole sign-off of cva_tile and cva_top, our own checks and the lock; `SIGNOFF_ARGS=--release` adds the release bars |
| `make handoff` | the hand-off set with its manifest in build/handoff/, with timing views at 1.6 GHz |
| `make release-2.1`, `make rebuild-release RELEASE=1.x` | a release rebuilt from its own commit in a worktree under build/releases, its layouts held to their committed sums ([runs/releases.rst](runs/releases.rst)); no lock check runs there (the lock holds the current benches; the release runs ran it) |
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
