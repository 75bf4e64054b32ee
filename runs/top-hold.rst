Hold buffers at the top
=======================

Runs ``hold-0`` to ``hold-4``. The top's hold-buffer share had moved from
4.63% (``grid-3``) to 8.19% (``drc-fix-1``) and 9.44% (``grid-2``) on small
changes of the power grid, which blocked the grid's DRC fix. The flow now
reports each level's hold buffers by the endpoint they serve
(``make route-top`` writes build/cva_top/reports/9_eco_hold.rpt), so the
cause can be read rather than guessed.

============ ============================================================
Run          What was built
============ ============================================================
``hold-0``   the top of commit ba6119b again, on its own tile views
``hold-1``   scan chains reordered along the clock leaves after the tree
``hold-2``   the same with six-row via arrays in the spine's grid
``hold-3``   both levels, as ``hold-2`` with hold repair that adds no
             padding beyond the margin
``hold-4``   both levels, as ``hold-3`` with the port budgets read again
             once the wires are extracted
============ ============================================================

Cause
-----

The report of ``hold-0`` (4.63%, the figure of ``grid-3`` again) splits the
buffers by the pin that they delay. At the fast corner it also gives the
worst and median hold slack of the buffered endpoints, by where their paths
start, and for register starts the clock arrival difference that the path
has to cover (capture late minus launch early, before the credit of the
common tree)::

  3220 hold buffers, 265.2 um2, 4.63% of 5726.9 um2 of standard cells
  class            buffers       um2 endpoints
  scan_in           1589.0     123.9      1305
  register_data     1130.0      96.3       559
  sram                 2.0       0.1         2
  logic              499.0      44.8       247

  class          start     corner    paths  worst ps    median  skew med  skew max
  scan_in        register  fast        435      16.0      24.6      34.9      52.4
  register_data  port      fast        321      17.3      30.5         -         -
  register_data  tile      fast        128      36.9      74.6         -         -
  register_data  register  fast        110      22.1      32.0      39.9      45.2

Half of the buffers sat on scan-in pins. The stitch stage orders each chain
by placement before the tree exists, so neighbouring flops of a chain hung
on different leaves 35 ps apart at the median. A scan-in path is a bare
wire from QN (36 ps at FF), against 8 ps of uncertainty, 6 ps of hold time
and that skew, so most links needed a buffer or two. Which links needed
them changed with every placement, and so did the count.

The second part was padding. After global routing, hold repair found hold
met (worst +2.0 ps against a margin of 2 ps) and still padded 1,081 ends
that met it narrowly, for coupling and variation, with 1,351 buffers
(``hold-1``). Sign-off counts neither. Those ends then met hold at sign-off
by up to 75 ps, as the tile starts above show. The padding is capped by a
share of the area, so it moved with the number of narrow ends.

The two modes give the same table. The cells' hold checks don't depend on
scan_en, and both modes give the ports the same minimum budgets.

Fix
---

- After the clock tree, each chain is reordered so that flops on one clock
  net follow each other (flow/common/scan_reorder.tcl). A chain keeps its
  flops, ports and clock, and a synchronizer's two stages stay together.
  Changes of clock net along the top's chains fell from 5,785 to 601, and
  along the tile's from 4,158 to 1,036 (``hold-3``). Our scan shift
  simulation passes through all 44 chains.
- Hold repair brings the ends under the margin up to it and keeps nothing
  more in hand. The router's option for that is set in the tools' hooks.
  The top keeps 2 ps at each stage, the ECO included, since sign-off read
  hold within 0.5 ps of the flow on ``top-route-3r``.
- The port budgets refer to the register nearest the mean clock arrival,
  picked when the constraints are read. The flow now reads them again once
  the wires are extracted, as sign-off does (``hold-4``). Before that, the
  flow read the tile's hold 6.4 ps and sign-off 1.4 ps, at the tile's
  inputs.

Results
-------

=============================== ========= ========= ========= ========= =========
Figure                          hold-0    hold-1    hold-2    hold-3    hold-4
=============================== ========= ========= ========= ========= =========
grid of the spine               old       old       six rows  six rows  six rows
top hold buffers                3,220     2,320     3,419     1,725     996
top share of cell area          4.63%     3.40%     4.85%     2.58%     1.55%
top buffers on scan-in pins     1,589     158       366       28        38
top buffers after global route  n/a       1,351     2,065     0         53
top setup at SS, flow           +20.1     +5.9      +25.2     +25.2     +49.2
top hold at FF, flow            +8.9      +10.6     +5.3      +2.4      +2.7
top setup, sign-off             n/a       n/a       n/a       +29.8     +46.9
top hold, sign-off              n/a       n/a       n/a       +1.2      +1.3
tile hold buffers               3,138     n/a       n/a       1,126     1,240
tile share of cell area         4.71%     n/a       n/a       1.72%     1.92%
tile hold at FF, flow           +9.4      n/a       n/a       +6.4      +6.2
tile setup, sign-off            n/a       n/a       n/a       +18.3     +16.0
tile hold, sign-off             n/a       n/a       n/a       +1.4      +4.2
=============================== ========= ========= ========= ========= =========

Slacks are in ps. Sign-off ran ``--only slack,electrical`` on ``hold-3``
and ``hold-4``. On ``hold-3`` its electrical check failed at the top: setup
repair had removed out_ready's port buffer, which the flow now puts back
after every setup repair. On ``hold-4`` both levels passed both checks, and
our flat timing of ``hold-3`` passed (+15.1 ps setup at SS, +2.4 ps hold at
FF), as did the scan shift through all 44 chains and the reset simulation.

The tile of ``hold-0`` to ``hold-2`` is that of commit ba6119b. The
reorder alone took it from 4.71% to 3.40% (run ``tile-hold-1``). What is
left at the top in ``hold-4`` is mostly the cost and fabric inputs (220
endpoints with 462 buffers, and most of the 474 buffers counted ahead of
logic). Their minimum budget is 0 ps at the mean register clock, so a
capture register clocked later than the mean needs that much delay. That is
the port budget, not a fault of the layout. In the tile the SRAM inputs take
236, for the 50 ps of hold that the macros ask at every corner.

Sign-off reads hold 1.4 ps (top) and 2.0 ps (tile) below the flow on
``hold-4``, so the top's 2 ps margin leaves about 1 ps at sign-off. That is
thin but met. It is kept, because every ps of margin at the top buys
buffers on all 220 input endpoints.

Not checked on these runs: drc, lvs, antenna and the drop analysis, which
the clean run covers.
