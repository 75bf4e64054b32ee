Closure at 1.6 GHz
==================

Release 2.0 runs the core clock at 625 ps at SS as a drop-in for release
1.3. This record follows the layout of both levels to that period: the
constraints, the floorplan, the spare cells, the gather path at each stage,
and the path classes before and after.

Run ``grade-1`` is ``make synth-tile synth-top place-tile route-tile
views-tile place-top route-top`` at commit 29de656, on release 1.3's
function (the root's RTL before any pipeline stage of release 2.0), with
the layout on eight threads. Sign-off ran ``--only
slack,electrical,clocks,sdc,constrained,exceptions`` on each level, and our
own checks ran as ``make flat-timing scan reset-sim``.

Constraints
-----------

Each level has one set of constraints per mode, which synthesis, the
layout's repair and sign-off all read. The core period is 625 ps in every
file that times clk, set once as ``core_period``, and the crossings and rst_n
keep a bound of one core period. The tile's chain-end file is gone. Its
functional file leaves scan_en free (bounded at 5500 ps, as before) and gives
the chain ends 300 ps outside, from the 283 ps that the top spends on them.
The layout's repair used to put its own case on scan_en after buffering it,
so it timed the tile with the chain ends hidden. It now reads the
constraints again instead.

The tile's pixel, kernel, control and result budgets were derived again
from release 1.3's routed layouts at 625 ps. Outside the tile, the top's
spine registers reach the tile's pins at most 219 ps (kern_data) and 210 ps
(pix_data) after the mean clock, and res_data reaches its spine register
within about 90 ps. None of that shrinks with the period. Inside, release
1.3's tile needed at most 364 ps (res_ready into a clock gate) of the 385 ps
that 220 ps outside leaves at 625 ps. Both budgets therefore stay at 220 ps.
out_ready now takes the output's 275 ps, so the top has 350 ps inside for
the cost input and 330 ps for the result port.

Floorplan and spares
--------------------

The tile takes release 1.3's outline (233.28 x 155.52 um) from its settings
instead of deriving it from the synthesized area. Its cells read 4,396 um2
in synthesis and 4,773 um2 when the floorplan loads them, both under the
4,917 um2 that 62% of the outline leaves beside the macros. The floorplan
starts at 61.8%.

The pin placer gave 616 of the tile's 639 signal pins other places than
release 1.3 had, since it follows the new netlist. Both levels now place
every signal pin from a table written by ``make pin-tables``
(scripts/pin_table.py) from release 1.3's final DEF. The floorplan check
compares outline, pins and pin order with that DEF (``--reference``)::

  check_floorplan cva_tile: reference: 641 pins, 0 moved, 639 signal pins in order on 1 edges
  check_floorplan cva_top: reference: 730 pins, 0 moved, 728 signal pins in order on 4 edges

It failed as it should on a copy of the reference with pix_data[0] moved by
one M5 track. The same check also holds the pins to the committed table
(``--pin-table``), so that it can run where release 1.3 has not been
rebuilt, and failed on a copy of the table with clk moved by one track. The
reserved M6 tracks (810 of 810 blocked), M5 pins on the spine edge, M6
supply pins and routing on M1 to M6 are checked as before.

A spare stage after the chains are stitched (flow/common/spares.tcl, from
release 1.2's ECO script) puts 1% of each level's cells down in tied-off
groups on an even grid over the core, off the macros and fences:

============ ======== ====== ========== =============
Level        groups   cells  grid pitch share of cells
============ ======== ====== ========== =============
cva_tile     29       348    21.1 um    1.00%
cva_top      24       288    38.0 um    1.02%
============ ======== ====== ========== =============

The spare flops are on no chain, and our scan shift simulation passes
through all 8 chains of the tile (longest 762 flops) and all 44 of the top
(longest 909).

Gather path
-----------

The gather path met the first gate at the first placement. Synthesis at
625 ps and the repair's 15 ps margin built its selects from SLVT AO22 and OR
gates, where release 1.0's first placement had six x1 stages of 325 ps::

  u_rowbuf.g_bank[7].g_macro[2].u_sram.u_macro/rd_out[56]   239.80  (218 ps, derated 10%)
  AO22x1 / OR3x1 / BUFx2 / AO22x1 / OR4x1 / BUFx3 (SLVT)    273.38
  u_gather.operands[56] setup                               37.42
  slack at placement, ideal clocks                          54.40

======================== ========== ========= =========== ============ ============
Stage                    gather     wire      macro lead  macro inputs accumulator
======================== ========== ========= =========== ============ ============
1.3 routed, at 625 ps    +13.9 ps   264 um    43.3 ps     +65.8 ps     -26.7 ps
placement, ideal clocks  +54.4 ps   206 um    n/a         +126.6 ps    +38.4 ps
clock tree               +52.7 ps   239 um    56.4 ps     +80.1 ps     +25.9 ps
routed (ECO)             +67.8 ps   198 um    56.3 ps     +111.4 ps    +33.8 ps
======================== ========== ========= =========== ============ ============

The lead is the mean register clock less the mean macro clock at SS. The
branch's own search reached 56 ps against the planned 50 ps, and the macro
inputs (address, enable and write data) keep +80 ps or more after it, so
none of the three levers (lead, stage drive, far-row wire) was needed.

Path classes
------------

The classes below are the worst setup slack at SS, at 625 ps, with 5% OCV
and 20 ps of uncertainty. Release 1.3's routed tile and top were timed in
the static timer from their hand-off netlists and SPEF with the new
constraints; 2.0's come from the same script on the ``grade-1`` views.

=================================== ============== ==============
Tile class (SS, 625 ps)             1.3 routed     grade-1 routed
=================================== ============== ==============
gather                              +13.9          +67.8
macro inputs                        +65.8          +111.4
lane multiplier (product register)  -21.3          +32.8
lane accumulator                    -26.7          +33.8
requantizer                         -49.5          +53.6
pixel, kernel and control inputs    +20.6          +66.5
result and status outputs           +82.4          +138.3
chain start (scan_in)               +27.0          +103.1
chain end (scan_out)                +31.3          +89.9
=================================== ============== ==============

=================================== ============== ==============
Top class (SS, 625 ps)              1.3 routed     grade-1 routed
=================================== ============== ==============
tile pix_ready to the fork's gate   -45.6          +18.0
tile res_valid                      +92.4          +88.2
tile result data                    +155.1         +226.3
spine to tile inputs                +32.0          +91.8
soft-argmin                         -42.2          +21.1
cost input                          +24.1          +26.0
out_ready (275 ps outside)          -58.1          +19.8
result outputs                      +63.5          +105.8
=================================== ============== ==============

Every class that release 1.3 missed at 625 ps closes on the same RTL once
synthesis and the layout work to 625 ps. The price is threshold and area:
the tile's SLVT share rose from 18.1% to 28.4% of cells and its cell area
from 5,603 to 5,735 um2. At the top the worst paths after the clock tree
were the east fork's clock gate (-23.6 ps) and the soft-argmin's divider
(-22.1 ps); the route stage's repair closed both.

Results
-------

=================================== ======================= =======================
Figure                              cva_tile                cva_top
=================================== ======================= =======================
placed: setup SS (ideal clocks)     +30.4 ps, TNS 0         +20.2 ps, TNS 0
clock tree: setup SS, hold FF       +25.9 ps, +8.4 ps       -23.6 ps (TNS -253.7), +6.3 ps
routed: setup SS, hold FF           +32.8 ps, +3.8 ps       +17.9 ps, +1.6 ps
ECO: setup SS, hold FF              +32.8 ps, +7.0 ps       +17.9 ps, +6.3 ps
sign-off setup, hold                +32.8 ps, +6.3 ps       +18.0 ps, +6.3 ps
flat timing setup SS, hold FF       n/a                     +10.4 ps, +6.3 ps
global route                        0 over real tracks      0 over real tracks
detailed route markers              0                       0
cell area, cells                    5,735 um2, 37,335       5,662 um2, 31,598
utilization                         64.5%                   84.9%
SLVT share of cells                 28.4%                   6.0%
hold buffers, share of cell area    947, 1.40%              1,657, 2.46%
flow's static drop, VDD and VSS     0.87%, 1.06%            1.27%, 0.92%
sign-off power at 625 ps            62.3 mW                 not run
sign-off static drop, VDD and VSS   0.52%, 0.84%            not run
=================================== ======================= =======================

Sign-off passed slack, electrical, clocks, sdc, constrained and exceptions
at both levels (period_ns 0.625), and placement, macros, grid and routing
(antenna has no rules in the kit). The top is timed there by the tile's
views. Our flat timing of both levels passed, with its worst setup path from
u_tile3's pix_ready to the east fork's clock gate (+10.4 ps) and its worst
hold in the top's result stages (+6.3 ps). The ECO stage found nothing to
mend in setup and brought the routed hold at FF up to its 6 ps margin.

Sign-off's early run passed on both placed DEFs. A copy of each
configuration with a [frozen] table against release 1.3's final DEF,
keeping ports, pins, pin_order and outline, passed at both levels. The
tile's drc and lvs passed (the kit's DRC deck on 77 of 384 windows, with no
marker outside the 13 rules that stock blocks break), and so did the top's
lvs. The equivalence
checker proved both routed netlists equal to the RTL with scan_en at 0,
dropping only tap and spare cells.

The flow's own drop analysis of the tile reads 1.06% on VSS, over the
tile's 1.0% share, because it toggles every net at a fifth of the cycles and
clocks every SRAM on each cycle (now 4.3 mW each at 1.6 GHz). Its worst
point is a leaf of the SRAM clock branch in the channel between the kernel
macros (clkbuf_leaf_4_macro_clock5096 at 115.7, 128.8 um), the place that
release 1.1's record on the tile's drop described. Sign-off, at the
workload's 62.3 mW, reads 0.52% and 0.84%::

  VDD  Total power 6.23e-02 W  Worstcase IR drop 3.61e-03 V  Percentage drop 0.52 %
  VSS  Total power 6.23e-02 W  Worstcase IR drop 5.85e-03 V  Percentage drop 0.84 %

That run used a copy of the tile's configuration whose design file gives the
clock at 625 ps, since the workload must run at the period that sign-off
signs off. The top's own analysis takes each tile at that 62.3 mW.

Not checked
-----------

Sign-off's own equivalence checks (equiv, rtl) were not run on these
layouts, nor power and ir at the top. The top's drc had not finished after
40 minutes. The committed configurations still run
the workload at 689.66 ps, so their power check fails at 625 ps until the
designs' clock follows. The pictures are drawn by ``make
doc-images-grade``: doc/images/grade_tile_placed.png,
grade_tile_routed.png and grade_top_routed.png.

Release 2.0's RTL (run grade-2)
-------------------------------

Run ``grade-2`` laid out the release 2.0 RTL, with the lane, accumulator
and requantizer stages of the tile and the soft-argmin cut and pixel stages
of the top, on the same flow (``make route-tile views-tile route-top
views-top`` on eight layout threads, in a working tree whose layout inputs
are those of commit 1c2c663).
The tile's first synthesis at 625 ps has 4,493 um2 of cells beside the
macros (32,454 cells), under the 4,917 um2 that the outline holds at 62%,
and meets the clock by synthesis's own estimate with 2 ps to spare. The
top's synthesis has 28,633 cells, 6,146 um2, and misses its estimate by
7 ps on a chain end through u_tile0 (scan_out[0] to scan_out[12]), which the
layout closes.

=================================== ======================= =======================
Figure (run grade-2)                cva_tile                cva_top
=================================== ======================= =======================
placed: setup SS (ideal clocks)     +29.2 ps, TNS 0         +41.6 ps, TNS 0
placed: gather                      +29.2 ps, 278 um        n/a
clock tree: setup SS, hold FF       +25.4 ps, +8.3 ps       -0.5 ps (TNS -0.5), +6.2 ps
clock tree: gather, macro lead      +55.5 ps, 50.6 ps       n/a
routed: setup SS, hold FF           +56.2 ps, +5.7 ps       +31.7 ps, +3.6 ps
ECO: setup SS, hold FF              +56.2 ps, +6.3 ps       +31.7 ps, +6.8 ps
ECO: gather, macro lead             +97.2 ps, 47.0 ps       n/a
detailed route markers              0                       0
cell area, cells                    5,916 um2, 37,387       6,246 um2, 34,843
utilization                         65.0%                   85.3%
SLVT share of cells                 26.2%                   5.1%
hold buffers, share of cell area    1,043, 1.52%            1,512, 2.03%
flow's static drop, VDD and VSS     1.06%, 0.73%            see sign-off
=================================== ======================= =======================

The gather gate held at the placement (+29.2 ps), so again no lever was
needed. The worst placed gather path ran from the near row's bank 0 to a
lane at the far side of the band, 278 um of wire, where grade-1's had
206 um. The stages do what they were put in for: the placed accumulator
path now starts at the registered sum of four (+40.9 ps) and after routing
at its first-token copy (+64.8 ps), where grade-1 had +38.4 and +33.8 ps
from the product registers. The tile's routed setup rose from +32.8 to
+56.2 ps, and its worst routed path is no longer in the lanes. At the top
the clock tree stage left one path at -0.5 ps, which the route stage's
repair closed, and the routed setup rose from +17.9 to +31.7 ps.

The flow's own drop analysis reads the tile's VDD at 1.06%, for the reason
given above (every net at a fifth of the cycles, every SRAM clocked on each
cycle). Sign-off's analysis at the workload is the judge.

RTL stages in synthesis
~~~~~~~~~~~~~~~~~~~~~~~

Each stage was judged first in synthesis at 625 ps, with ideal clocks and
before the layout's buffering, on copies of the constraints at the new
period. Figures move by about 20 ps between seeds, because high-fan-out
nets are not buffered yet, so the soft-argmin was also judged at 585 ps.

=========================================== ============ ============
Tile class, worst slack at 625 ps           1.3 RTL      2.0 RTL
=========================================== ============ ============
multiplier (operand or digit to product)    -20.6 ps     +9.6 ps
sum of four (new)                           n/a          +81.4 ps
accumulator                                 +21.1 ps     +92.1 ps
requantizer registers                       +47.9 ps     +108.0 ps
result FIFO (now after the saturate)        +56.6 ps     +70.4 ps
gather operands                             +156.5 ps    +153.2 ps
=========================================== ============ ============

=========================================== ============ ============
Top class, worst slack at 585 ps            1.3 RTL      2.0 RTL
=========================================== ============ ============
s2 sums to s3_moment                        -21.8 ps     replaced
s2 sums to the carry-save pair (new)        n/a          +95.2 ps
s3 to s4_dividend                           +38.6 ps     +60.9 ps
out_ready to in_ready                       -6.8 ps      +70.1 ps
out_ready to count                          -4.3 ps      +49.2 ps
=========================================== ============ ============

The Booth digits cost about 150 um2 of the tile's cells, which the 15-bit
products and the digits shared by two lanes won back (4,836 to 4,870 um2 at
625 ps over three seeds in these trials, against 4,917 um2). The pixel
stages at the top add 1,064 flops, 3,241 cells and 499 um2 in synthesis.
