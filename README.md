# Reacher-CVA

Reacher-CVA is a four-tile cost-volume aggregation engine for the fine stage
of a stereo depth network. It refines a 1280x800 cost volume with eight
disparity hypotheses of four INT8 channels per pixel, one 3x3x3 convolution a
pass, and ends the last pass with a soft-argmin to a disparity with four
fractional bits. It is built on ASAP7 with a yield-approved subset of the
standard cells, at 1.45 GHz at the slow corner (SS, 0.63 V, 100 C).

![The routed top: four tiles around the spine](doc/images/cva_top.png)

The block has two levels: `cva_tile`, a hardened partition placed four times
with 26 SRAMs each, and `cva_top`, which holds the spine logic, two kernel
SRAMs and the ports. The plan, the interface and the review are in
[doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst) and
[doc/design_review.rst](doc/design_review.rst); chip integration starts from
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.0 is signed off. One `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of commit d6a1aa5 (tag `v1.0`, run release-1.0) built both
levels to GDS and gave `SIGNOFF PASS` at `cva_tile` and at `cva_top` with the
release bars, and our own checks passed on the same build. Every figure below
comes from that run unless its row names another; the records are in
[runs/release-1.0.rst](runs/release-1.0.rst) and the table of runs in
[runs/runs.rst](runs/runs.rst). Later commits change documents, one bench
comment and the sign-off target's cell-list step only.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1.45 GHz, 20 ps uncertainty, 5% OCV | tile +16.0 ps; top +18.3 ps; flat +12.6 ps | release-1.0 |
| Hold at SS and FF | met, 8 ps uncertainty | tile +4.2 ps; top +2.2 ps; flat +2.6 ps | release-1.0 |
| Fabric clock and scan shift | 350 MHz; 100 MHz | met in both modes at SS and FF | release-1.0 |
| Cell list | no unapproved master in any netlist | none in either final netlist | release-1.0 |
| SLVT share | at most 32% at each level | tile 8.7%, top 2.3% | release-1.0 |
| Hold buffers | under 7% of cell area at each level | tile 1.92%, top 1.56% | release-1.0 |
| Throughput | at most 15.73 cycles a pixel | 13.52 on the workload case; 13.538 over a whole frame | release-1.0, full-frame-1 |
| Tile outline | 3:2 at 62% starting utilization | 233.28 x 155.52 um, 64.1% after layout | release-1.0 |
| Tile routing | M1 to M6, one M6 track in three kept free | met, no router marker | release-1.0 |
| Top | mirrored 2x2 around a spine, channel at most 12 um, signals to M7 | 477.384 x 375.84 um die, 10.824 um channel | release-1.0 |
| Static drop | 1.0% in the tile, 2.0% at the top | tile 0.54%; top 0.51% at the bumps | release-1.0 |
| Scan | full scan, chains of about 1,000 flops at most | 44 chains of at most 909 flops, all shift | release-1.0 |
| Sign-off | SIGNOFF PASS at each level in one clean run | SIGNOFF PASS at both levels | release-1.0 |

The tile has 30,126 synthesized cells (5,423 um2 of standard cells after
layout) and 17,576 um2 of SRAMs; the top 25,253 cells of its own, 145,704
over all levels. The block draws 291.4 mW at the workload, 70.73 mW in each
tile. SRAM timing and power rest on the kit's typical-only views and the
SRAMs have no layout, so those figures are estimates.

Open items and known weaknesses:

- Hold is met with little to spare at FF: +2.2 ps at the top and +4.2 ps in
  the tile. The flow keeps 2 ps at the top and reads hold 1.4 to 2 ps better
  than sign-off (runs/top-hold.rst).
- The design is about half the size that the requirements estimate (145,704
  synthesized cells against about 300,000). The size stands at the first
  synthesis with four lanes a tile, with every unit of the plan present.
- The SRAM clock branch leads the register tree by 47.3 ps at SS and 19.1 ps
  at FF in the tile, against the plan's 50 and 27 ps; hold repair covers the
  rest at the SRAM inputs.
- The tile's res_ready steers its result FIFO in the same cycle instead of
  landing in a register first (review row R11). The top launches it from a
  register within the tile's 220 ps input budget, and the flat timing covers
  the path.
- Six surviving mutants change nothing that a port sequence can show; the
  benches say why next to the closest test. Assertions bound into the RTL
  were tried and taken back, because sign-off's design check fails a bench
  that reaches inside the design, and no proof was made.
- Sign-off's DRC runs the deck on a draw of windows, a fifth of each die. A
  second draw at the top passed as well (run drc-seed-2,
  runs/top-drc.rst); the rest of each die was not checked.
- The tiles' timing models are written with the 5% OCV in force, and the top
  derates their arcs again. That is pessimistic and was not measured.
- The whole-frame run streams at full rate only, with kernel set 0 and one
  and three passes (runs/full-frame.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the Python tests, the benches, coverage and mutants at both levels,
synthesis and its equivalence proofs, the layout of both levels through
routing, the floorplan, cell-list and netlist checks, the early sign-off of
each placed level, and holds the routed levels to slack and router markers.

| Command | What it does |
| --- | --- |
| `make ci` | everything CI runs, about 22 minutes on this machine |
| `make synth-tile synth-top` | synthesis of each level |
| `make route-tile views-tile route-top views-top` | layout to GDS and the views of each level |
| `make checks` | our own scan shift, reset and flat timing checks |
| `make signoff` | a clean rebuild of every level, the whole sign-off and our own checks; `SIGNOFF_ARGS=--release` adds the release bars |
| `make handoff` | the hand-off set with its manifest in build/handoff/ |
| `make long-bench` | a whole 1280x800 frame through the top's RTL against the model, outside CI |
| `make doc-images` | the pictures in this file |

Sign-off is the installed `signoff` command, which this project needs; its
configurations are `signoff/cva_tile.toml` and `signoff/cva_top.toml`, and
open items stand in `signoff/pending`. Synthesis, the router, the simulator
and the equivalence checker are described in
[tools/README.rst](tools/README.rst). The flow also needs OpenROAD, Yosys,
Verilator, KLayout and Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | the SystemVerilog, one module a file |
| tb/ | the top and tile testbenches, the long bench and our own SRAM and clock-gate models |
| model/ | the bit-exact reference model and the vector generators |
| tests/ | Python tests; tests/cases holds the generated vectors, tests/faults the planted faults |
| constraints/ | SDC by level and mode |
| cells/ | the approved cell list, generated by scripts/cell_list.py |
| flow/ | floorplan, grid, scan, placement, clock, routing and ECO scripts |
| scripts/ | cell list, netlist, floorplan, route, hand-off and simulation checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
