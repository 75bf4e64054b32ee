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
[doc/design_review.rst](doc/design_review.rst).

## Status

The tile is signed off; the top is not, with two DRC rules open. The top's
figures come from commit 31d7d60 (layout run grid-3) and the tile's from
commit ccd8f2e (layout run route-1), whose tile RTL and flow are unchanged
since. Each row names its run; [runs/runs.rst](runs/runs.rst) lists them
with their records.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1.45 GHz, 20 ps uncertainty, 5% OCV | tile +23.0 ps; top +12.6 ps; flat +12.4 ps | tile-route-2r, top-route-3r, flat-r3 |
| Hold at SS and FF | met, 8 ps uncertainty | tile +12.2 ps; top +8.4 ps; flat +8.9 ps | tile-route-2r, top-route-3r, flat-r3 |
| Fabric clock and scan shift | 350 MHz; 100 MHz | met in both modes at SS and FF | top-route-3r, flat-r3 |
| Cell list | no unapproved master in any netlist | none at either level | check-cells on route-1, grid-3 |
| SLVT share | at most 32% at each level | tile 8.5%, top 3.4% | check-cells on route-1, grid-3 |
| Hold buffers | under 7% of cell area at each level | tile 4.7%, top 4.6% | check-cells on route-1, grid-3 |
| Throughput | at most 15.73 cycles a pixel | 13.52 | bench test=workload |
| Tile outline | 3:2 at 62% starting utilization | 233.28 x 155.52 um, 61% at floorplan | route-1 |
| Tile routing | M1 to M6, one M6 track in three kept free | met, no router marker | tile-route-2r, check-floorplan |
| Top | mirrored 2x2 around a spine, channel at most 12 um, signals to M7 | 477.384 x 375.84 um die, 10.824 um channel | grid-3, top-route-3r |
| Static drop | 1.0% in the tile, 2.0% at the top | tile 0.54%; top 0.31% at the bumps | tile-route-2r, top-route-3r |
| Scan | full scan, chains of about 1,000 flops at most | 44 chains of at most 909 flops, all shift | checks on route-1, grid-3 |
| Sign-off | SIGNOFF PASS at each level | tile SIGNOFF PASS; top fails DRC only (M6.W.2, 898 markers; M5.S.2, 2) | tile-route-2r, top-route-3r |

The tile has 30,126 synthesized cells (5,592 um2 of standard cells after
layout) and 17,576 um2 of SRAMs; the top 25,253 cells of its own. The block
draws 291.9 mW at the workload. SRAM timing and power rest on the kit's
typical-only views, so those figures are estimates.

Open items and known weaknesses:

- The SRAM clock branch leads the register tree by 43 ps at SS and 16 ps at
  FF in the tile, against the plan's 50 and 27 ps; hold repair covers the
  rest at the SRAM inputs (run route-1).
- The tile's res_ready steers its result FIFO in the same cycle instead of
  landing in a register first, against the plan's rule that both sides of
  every tile port are registered. It is timed within the tile's 220 ps input
  budget.
- Six surviving mutants change nothing that a port sequence can show; the
  benches say why next to the closest test.
- An 800-row frame runs in the model only; the bench starts one and
  abandons it by a core reset.
- The top's sign-off fails only DRC: the M6 pads of the spine's M5 to M8
  via stacks are 1.536 um tall against M6's 0.64 um maximum, and the router
  left one M5 spacing fault at a tile pin. Smaller via arrays fixed the pads
  but pushed the top to 8.19% of hold buffers, so the fix is to come as an ECO
  on the routed database (runs/top-signoff.rst). Both stand in
  ``signoff/pending`` with their figures.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the Python tests, the benches and mutants at both levels, synthesis and
its equivalence proofs, the layout of both levels through routing, the
floorplan, cell-list and netlist checks, the early sign-off of each placed
level, and holds the routed levels to slack and router markers.

| Command | What it does |
| --- | --- |
| `make ci` | everything CI runs, about 22 minutes on this machine |
| `make synth-tile synth-top` | synthesis of each level |
| `make route-tile views-tile route-top views-top` | layout to GDS and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make checks` | our own scan shift, reset and flat timing checks |
| `make signoff` | a clean rebuild of every level and the whole sign-off |
| `make doc-images` | the pictures in this file |

Sign-off is the installed `signoff` command, which this project needs; its
configurations are `signoff/cva_tile.toml` and `signoff/cva_top.toml`, and
the open items stand in `signoff/pending`. Synthesis, the router, the
simulator and the equivalence checker are described in
[tools/README.rst](tools/README.rst). The flow also needs OpenROAD, Yosys,
Verilator, KLayout and Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | the SystemVerilog, one module a file |
| tb/ | the top and tile testbenches and our own SRAM and clock-gate models |
| model/ | the bit-exact reference model and the vector generator |
| tests/ | Python tests; tests/cases holds the generated vectors |
| constraints/ | SDC by level and mode |
| cells/ | the approved cell list, generated by scripts/cell_list.py |
| flow/ | floorplan, grid, scan, placement, clock, routing and ECO scripts |
| scripts/ | cell list, netlist, floorplan, route and simulation checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
