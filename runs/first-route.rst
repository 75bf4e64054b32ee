First route
===========

Run ``route-1``: ``make route-tile views-tile route-top views-top`` at commit
6a72d49, followed by ``make check-floorplan`` and ``make check-cells`` on the
hand-off netlists, and by the sign-off command with ``--only`` on some groups.
Both levels go from the synthesized netlist through the floorplan,
placement, clock tree, routing and ECO stages to their views. The timing
figures below come from the stage reports in ``build/LEVEL/reports``, with
three corners loaded, the port budgets taken at the built tree and, from
routing on, extracted parasitics.

==================================== ====================== ======================
Figure                               cva_tile               cva_top
==================================== ====================== ======================
outline                              233.28 x 155.52 um     477.384 x 375.84 um
utilization (cells, taps, macros)    64.1%                  85.0%
standard-cell area, cells            5,586 um2, 36,392      5,750 um2, 33,279
after the tree: setup SS, hold FF    +13.5 ps, +10.0 ps     -9.8 ps, +6.5 ps
after routing: setup SS, hold FF     +18.7 ps, +9.4 ps      +38.4 ps, +8.9 ps
after the ECO: setup SS, hold FF     +18.7 ps, +13.2 ps     +38.4 ps, +8.9 ps
gather path after the ECO            +77.0 ps, 257 um       n/a
global route over adjusted capacity  2,878 tracks           8 tracks
global route short of real tracks    0                      0
detailed route markers               0                      0
hold buffers, share of cell area     3,138, 4.71%           3,848, 5.24%
SLVT share of cells                  8.5%                   3.4%
static drop, VDD and VSS, TT         0.84%, 0.63%           24.4%, 22.7%
sign-off drop, VDD and VSS           0.54%, 0.46%           not run
sign-off setup, hold                 +23.0 ps, +12.2 ps     +32.9 ps, +8.5 ps
==================================== ====================== ======================

The sign-off command passed electrical, slack and clocks on both levels, and
placement, macros, grid, routing, power and ir on the tile; the other groups
were not run. The top is timed there by the tile's Liberty views, not flat.
The tile's sign-off power at its workload is 70.8 mW.

Every total negative slack is zero once routed, at every corner. The top's
-9.8 ps after the tree is a tile's scan output through the spine to the top's
scan port, which the repair at global route closes.

The SRAM clock gates hang on a branch of their own. The tree builder first
builds a small tree from a root buffer down to the 26 gates of a tile, and
every net of it is then kept out of the register tree. The root is then moved
onto the tree net and sized so that the macros lead the registers by about
50 ps at the slow corner. The stage reports measure the lead at each corner
as the mean clock arrival at the registers less that at the macro clock pins:

============ ============== ============== ==============
Level, stage slow           typical        fast
============ ============== ============== ==============
tile, tree   40.0 ps        23.2 ps        12.3 ps
tile, route  43.4 ps        27.1 ps        16.3 ps
top, tree    34.0 ps        22.2 ps        14.9 ps
top, route   37.5 ps        25.5 ps        18.3 ps
============ ============== ============== ==============

The lead stops short of 50 ps. The tile's branch is hung on the clock port's
own net, the earliest point there is, and still takes about 180 ps from its
root to the macro pins against 250 to 270 ps of register tree; the top's
kernel branch lands between two tree levels. At the fast corner the lead is
12 to 18 ps, not the plan's 27 ps, and hold repair makes up the rest at the
macro inputs.

Five things came out of this run.

The first sign-off runs of the tile failed its electrical group. The
scan_en net reached 6,800 scan-enable pins with up to 431 ps of slew against
320 ps, and 12 ports met logic with no buffer. Under its case analysis the
repairs had left scan_en alone, and later stages shrank whatever buffers it
had, since they see no timing on it; the scan outputs, gated by scan_en, were
constant and got no buffer either. The repair stage now lifts the case
analysis while it buffers every port and repairs slew with 15% in hand, the
route stage repairs the tree once more on the global routes, and the tree is
kept as built in between. Both levels then passed the electrical group.

The tile's first routed abstract closed M6 right over its M5 pins. The top's
router reached those pins from M6 anyway and left about 1,000 markers along
the tiles' port edges (shorts on M6 at the R0 copies, spacing on M5 at the MX
copies). The tile now keeps M6 out of a 0.6 um band along its port edge, and
the abstract leaves the band open and two M5 tracks clear beside each pin.
The top then routed with no marker.

The router's timing models gave every tile output a second clock arc about
350 ps later than any path of the layout (729 ps against 380 ps for
res_data[6] at SS), and the top read -48 ps on the tile's result bus at
placement because of it. The models are now written by the static timer from
the routed netlist and SPEF, one corner a run, with one arc an output.

The top first ended at 8.0% of hold buffers. At each stage the router's hold
repair also pads ends that meet hold narrowly, and the top's scan-in pins
take most of it. With a 2 ps margin and an ECO that mends only real misses,
the top ends at 5.2%.

The top's drop analysis puts each tile's 171 mW at a single node at the
tile's centre, and reads 24% on VDD. With the tiles' power left out, the
spine's own 54 mW still reads 5.9%, against the top's 2.0% share, so the
top's grid needs more straps or vias before sign-off. The tile's 0.84% takes
every SRAM clocked on each cycle and a data activity of 0.2, 171 mW in all;
sign-off, at the workload's 70.8 mW, reads 0.54%.

Not run: the remaining sign-off groups (drc and lvs among them), flat timing
of the top with the four tiles, and the top's layout, power and ir groups. The
SRAM macros have no layout in the kit, so both GDS files leave them empty.
