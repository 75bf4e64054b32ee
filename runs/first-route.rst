First route
===========

Run ``route-1``: ``make route-tile views-tile route-top views-top`` at commit
801b565, followed by ``make check-floorplan`` and ``make check-cells`` on the
hand-off netlists. Both levels go from the synthesized netlist through the
floorplan, placement, clock tree, routing and ECO stages to their views. The
timing figures below come from the stage reports in ``build/LEVEL/reports``,
with three corners loaded, the port budgets taken at the built tree and, from
routing on, extracted parasitics.

==================================== ====================== ======================
Figure                               cva_tile               cva_top
==================================== ====================== ======================
outline                              233.28 x 155.52 um     477.384 x 375.84 um
utilization (cells, taps, macros)    63.9%                  85.0%
standard-cell area, cells            5,544 um2, 36,013      5,796 um2, 33,664
after the tree: setup SS, hold FF    +12.6 ps, +10.0 ps     -32.1 ps, +1.4 ps
after routing: setup SS, hold FF     +14.4 ps, +3.7 ps      +16.0 ps, +8.1 ps
after the ECO: setup SS, hold FF     +14.4 ps, +11.8 ps     +16.0 ps, +8.1 ps
gather path after the ECO            +70.3 ps, 244 um       n/a
global route over adjusted capacity  1,126 tracks           5 tracks
global route short of real tracks    0                      0
detailed route markers               0                      0
hold buffers, share of cell area     3,117, 4.57%           4,609, 6.29%
SLVT share of cells                  9.1%                   1.3%
static drop, VDD and VSS, TT         0.75%, 0.74%           24.4%, 22.7%
==================================== ====================== ======================

Every total negative slack is zero once routed, at every corner. The top's
-32.1 ps after the tree is tile 3's pix_ready into the enable of the clock
gate of the east pixel stage (438 ps inside the tile), which the repair at
global route closes.

The SRAM clock gates hang on a branch of their own. The tree builder first
builds a small tree from a root buffer down to the 26 gates of a tile, and
every net of it is then kept out of the register tree. The root is then moved
onto the tree net and sized so that the macros lead the registers by about
50 ps at the slow corner. The stage reports measure the lead at each corner
as the mean clock arrival at the registers less that at the macro clock pins:

============ ============== ============== ==============
Level, stage slow           typical        fast
============ ============== ============== ==============
tile, tree   42.5 ps        24.0 ps        12.2 ps
tile, route  43.1 ps        25.8 ps        14.3 ps
top, tree    41.3 ps        28.6 ps        21.2 ps
top, route   48.7 ps        35.4 ps        27.4 ps
============ ============== ============== ==============

The tile's lead stops short of 50 ps because its branch is hung on the clock
port's own net, the earliest point there is, and still takes about 180 ps
from its root to the macro pins against 250 ps of register tree. At the fast
corner the lead shrinks to 12 to 14 ps, not the plan's 27 ps, and hold repair
makes up the rest at the macro inputs.

Four things came out of this run.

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
the top ends at 6.3%, still close to the 7% limit.

The top's drop analysis puts each tile's 171 mW at a single node at the
tile's centre, and reads 24% on VDD. With the tiles' power left out, the
spine's own 54 mW still reads 5.9%, against the top's 2.0% share, so the
top's grid needs more straps or vias before sign-off. The tile's 0.75% takes
every SRAM clocked on each cycle and a data activity of 0.2, not the
workload's activity, which the tile's sign-off run will give.

Not run: the sign-off command on the routed levels, flat timing of the top
with the four tiles, and a check of the merged GDS in a DRC deck. The SRAM
macros have no layout in the kit, so both GDS files leave them empty.
