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

Release 1.1 recovers power at the clock, outline, ports and function of
1.0, and is signed off. One `make -j2 signoff SIGNOFF_ARGS=--release` from a clean
checkout of commit 404e9d8 (run release-1.1) built both levels to GDS, ran the
whole sign-off of the tile and then of the top with the release bars, and
our own checks, in 90 minutes; `make handoff` then gathered the hand-off set.
Later commits change documents, run records and the sign-off record only. Every 1.1
figure below comes from that run unless its row names another, and 1.0's
come from run release-1.0 (commit d6a1aa5). Releases are listed by commit in
[runs/releases.rst](runs/releases.rst); the records are
[runs/release-1.1.rst](runs/release-1.1.rst) and
[runs/release-1.0.rst](runs/release-1.0.rst), and the table of runs is
[runs/runs.rst](runs/runs.rst).

| Target | Specification | 1.1 | 1.0 |
| --- | --- | --- | --- |
| Power at the workload | tile at most 65.4 mW, top at most 270 mW (goals of 1.1) | tile 59.10 mW, top 244.1 mW | tile 70.73 mW, top 291.4 mW |
| Core clock, setup at SS | 1.45 GHz, 20 ps uncertainty, 5% OCV | tile +38.0 ps; top +20.9 ps; flat +16.5 ps | tile +16.0; top +18.3; flat +12.6 ps |
| Hold at SS and FF | met, 8 ps uncertainty; +5 ps at FF (goal of 1.1) | tile +5.7 ps; top +6.3 ps; flat +6.3 ps | tile +4.2; top +2.2; flat +2.6 ps |
| Fabric clock and scan shift | 350 MHz; 100 MHz | met in both modes at SS and FF | met |
| Cell list | no unapproved master in any netlist | none in either final netlist | none |
| SLVT share | at most 32% at each level | tile 16.8%, top 2.7% | tile 8.7%, top 2.3% |
| Hold buffers | under 7% of cell area at each level | tile 1.85%, top 2.50% | tile 1.92%, top 1.56% |
| Throughput | at most 15.73 cycles a pixel | 13.522 on the workload case; 13.538 over a whole frame at P = 1 and 3 (run full-frame-2) | 13.52; 13.538 (full-frame-1) |
| Tile outline | 3:2 at 62% starting utilization | 233.28 x 155.52 um, 63.7% after layout | same outline, 64.1% |
| Tile routing | M1 to M6, one M6 track in three kept free | met, no router marker | met |
| Top | mirrored 2x2 around a spine, channel at most 12 um, signals to M7 | 477.384 x 375.84 um die, 10.824 um channel | the same |
| Static drop | 1.0% in the tile, 2.0% at the top | tile 0.74%; top 0.45% at the bumps | tile 0.54%; top 0.51% |
| Scan | full scan, chains of about 1,000 flops at most | 44 chains of at most 908 flops, all shift | 44 chains of at most 909 |
| Sign-off | SIGNOFF PASS at each level in one clean run | SIGNOFF PASS at both levels, with the lock check | SIGNOFF PASS at both levels |

The power of 1.1 comes from six RTL changes, each measured on its own in
[runs/power-recovery.rst](runs/power-recovery.rst): a gather read clocks only
the four banks that hold slots some lane takes, a tap whose neighbour is
zero reads no kernel words and keeps its weights, and port data, kernel bus
and requantizer registers load only in cycles that carry data. A tile's
Liberty part fell from 35.33 to 23.70 mW; the other 35.4 mW is the
specification's fixed SRAM allowance. The flow's own estimate of a stage
(`make power-tile STAGE=...`) tracked sign-off's Liberty part of the tile
within 0.3% at placement and 0.7% after routing on 1.0's layout
([runs/power-breakdown.rst](runs/power-breakdown.rst)), and within 0.4% at
placement and 0.02% after routing on 1.1's
([runs/power-breakdown-1.1.rst](runs/power-breakdown-1.1.rst)), where the flow
now extracts the routed layout as sign-off does.
The flow's estimate of the top was not run; its gate-level model did not
finish compiling in 20 minutes.

The tile has 30,101 synthesized cells (5,445 um2 of standard cells
after layout) and 17,576 um2 of SRAMs; the top 25,244 cells of its own,
145,595 over all levels.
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
- The tiles' chain ends are timed only at the top, in both modes, because the
  tile's functional constraints hold scan_en low. One layout (run power-1)
  put two weak inverters after a chain's last flop and missed the top's
  functional budget by 122 ps before routing; later layouts did not.
- The guard that keeps the kernel reads at a pixel's last tap is not shown
  necessary by any bench: a planted fault without it passed.
- The tile's res_ready steers its result FIFO in the same cycle instead of
  landing in a register first (review row R11). The top launches it from a
  register within the tile's 220 ps input budget, and the flat timing covers
  the path.
- Surviving mutants change nothing that a port sequence can show: three in
  the tile's control logic and two at the top in the release run, listed
  in its report. No proof was made.
- Sign-off's DRC runs the deck on a draw of windows, a fifth of each die.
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
| `make ci` | everything CI runs, 35 minutes on this machine from a clean clone of 1.1 (about 22 at 1.0), over the 30 minutes it aims at |
| `make synth-tile synth-top` | synthesis of each level |
| `make route-tile views-tile route-top views-top` | layout to GDS and the views of each level |
| `make checks` | our own scan shift, reset and flat timing checks |
| `make signoff` | a clean rebuild of every level, the whole sign-off and our own checks; `SIGNOFF_ARGS=--release` adds the release bars |
| `make handoff` | the hand-off set with its manifest in build/handoff/ |
| `make long-bench` | a whole 1280x800 frame through the top's RTL against the model, outside CI |
| `make power-breakdown` | sign-off's power of each level by group, unit and register group, with the SRAM clock edges a pixel against the least the data flow needs |
| `make power-tile STAGE=6_detail_place` | the flow's own power estimate of a saved stage, from a gate-level run of its netlist on the workload (also `power-top`, and `power-record` for the committed record) |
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
