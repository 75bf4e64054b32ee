Reacher-CVA plan
================

Reacher-CVA refines the cost volume of the fine stage of our stereo depth
network. A DMA engine streams a 1280x800 frame through the block once for
each pass, one pixel a beat. A pixel carries an 8-bit base disparity and
eight hypotheses around it, each a four-channel INT8 correlation cost. A pass
applies one 3x3x3 convolution over row, column and absolute disparity, with
4 input and 4 output channels, and the last pass also reduces each pixel to a
disparity with four fractional bits by a soft-argmin. The bit-level
behaviour at the ports and registers is in the interface document; this plan
explains how the block is built and derives its sizes and margins.

The block has two levels. ``cva_tile`` is a hardened partition that is
placed four times, and each copy computes one 320-column strip of the frame.
``cva_top`` holds the four tiles, the spine logic between them and the
ports. The sizing parameter is ``LANES`` (L), the number of 16-MAC lanes in a
tile, set to 4 in ``rtl/cva_pkg.sv``.

The first synthesis gave 30,368 cells a tile (4,546 um2) and 25,056 at the top
(4,204 um2), about 146,500 in all with 106 SRAMs. The estimates before the RTL
were 68,000 a tile and 30,000 at the top; every unit of this plan is in the
RTL, and the sizes below follow the real counts.

Data flow
---------

Cost words arrive in raster order at the west end of the spine. The strip
distributor sends each word to the tile whose strip holds its column, and
the two columns next to a strip boundary to both neighbouring tiles, so that
every tile receives 322 columns a row. It inserts a zero pixel for column -1
of strip 0 and column 1280 of strip 3. The pixel buses run along the spine in
register stages with skid buffers.

A tile keeps four rows of its strip in its row buffer. Three of them feed
the convolution of the middle row while the fourth is written. Its results
leave in strip raster order through a result FIFO. The output merge at the
east end of the spine takes the four tiles' results in turn, one column of
each strip, runs the soft-argmin on the last pass and drives the output
port. The DMA writes the four strips with four address pointers, because a
raster output would need three quarters of a row of 280-bit words in
registers.

Between passes the DMA reorders the results back to raster order, and the
next pass reads them as its input. The block does not overlap passes: pass
p+1 takes no input until every result of pass p has left. At 800 rows the
lost time is one row's computation a pass, about 0.1%.

Frame control
-------------

The host writes CONFIG (rows, passes, kernel set) and SHIFT, then CTRL.START.
The start command carries the whole configuration to the core in one
handshake, and the core captures it there. This fixes what starts a frame:
a cost word is never taken outside a started frame, so a core reset in the
middle of a frame cannot shift the rows of later frames, and a frame never
mixes an old and a new setting. After a START the core broadcasts layer 0 of
the captured kernel set to the tiles, then runs the passes. During pass p it
broadcasts layer p+1 into each tile's next-layer SRAM while p < P-1.

The kernel store holds two sets. While a frame runs, the host may write
the set that the frame does not hold, and writes to the held set end with
ERROR, so the host can load the next frame's kernels during the current one.

Tile
----

========================= ====================================================
Unit                      Function
========================= ====================================================
pixel writer              pairs two incoming pixels and writes the pair's
                          64 bits into each of the eight slot banks, and the
                          bases into the base words
row buffer                24 fakeram_256x64: 8 slot banks of 3 macros; macro m
                          of a bank holds local columns 108m to 108m+107 of the
                          four ring rows, two pixels a word; spare words hold
                          the bases, 8 to a word
base window               prefetches the bases of the 3x3 neighbourhood and
                          computes each lane's slot offset a cycle ahead
offset gather crossbar    reads one neighbour pixel from the 8 banks, enabling
                          only the addressed macro of each bank, selects the
                          macro (3:1) and the pixel of the pair (2:1), and
                          rotates each lane's slot by its offset, inserting
                          zeros
kernel bank               two fakeram7_128x64, current and next layer, swapped
                          at the start of a pass
MAC lanes                 L lanes of 16 MACs (4 input x 4 output channels of
                          one tap and one output slot)
requantizer               ReLU, shift and saturate, then a result FIFO of
                          four or more results
sequencer                 row and column counters, frame edges, the 4-row
                          ring and the stalls on bank conflicts
========================= ====================================================

A pixel takes 27 taps, each for 8/L slot groups, so 216/L cycles, 54 at
L = 4. The tap is the outer loop, and the four lanes take the four slots of
a group and share the tap's 16 weights. The weights change every two cycles,
and the current kernel macro supplies one 64-bit word a cycle into a
double-buffered weight register, which is exactly the two words of a tap.
Each lane holds two accumulator sets and adds into one of them each cycle.

For a neighbour (r+dr, c+dc) and lane slot s, the needed input slot is
s' = s + dd + b(r, c) - b(r+dr, c+dc). All lanes read the same neighbour
pixel, and each lane selects its slot, or zero when s' lies outside 0 to 7.
The three taps with the same (dr, dc) use the same pixel. A token's slot
offset v is the input slot of lane 0, so lane l takes slot v + l, and the
gather reads only the banks v to v + 3 that lie within 0 to 7: four banks at
most, and none for a neighbour marked zero (outside the frame, or more than
8 disparities from the centre). The sequencer computes v in the cycle that
issues the token, from the same registers that feed the token's offset, and
the row buffer registers the bank enables with the others.

Writes of incoming pixels and reads and writes of base words take macro
cycles from the gather only when they meet the macro being read. The clocks
of macros that are neither read nor written in a cycle are gated by the
SRAM wrappers.

The kernel words that a token reads belong to the next tap. When that tap's
neighbour is zero, its products are zero whatever the weights, so its two
words are not read and the weight register keeps the previous tap's weights.
Across a pixel's last tap the next neighbour's descriptor may belong to a
row that is not filled yet, so those two words are always read.

Lane and requantizer pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.0 the arithmetic after the lane operand register is cut
into the stages below, so that each fits the 625 ps core clock at the slow
corner. The gather path in front of it stays one cycle.

============= =========================================== =====================================
Stage         Logic in front of the register              Register
============= =========================================== =====================================
product       select, invert and add of four Booth        16 products a lane, 15 bits each
              multiples of each operand byte
sum           four products of an output channel added,   4 sums a lane, 18 bits each
              less their offsets
accumulator   the sum added into the set in front, or     2 sets of 4 x 24 bits a lane
              into zero on a pixel's first token
requantizer   right shift, round bit and overflow test    shifted value (7 bits), round bit
              of each finished sum                        and overflow bit of each of 16 sums
result FIFO   increment, saturation to 127                the FIFO entry
============= =========================================== =====================================

The weight register holds each of a tap's 16 weights as four radix-4 Booth
digits, each as negative, two and one select bits. The kernel bank encodes
them from the shadow words as they load, one cycle ahead of their first
use, and keeps one copy for each pair of lanes. The product stage then only
selects and adds. A product is held plus 16,256 (127 x 128), which makes
every product of two INT8 values non-negative and 15 bits wide, and the sum
stage takes the four offsets back out. The two accumulator sets of a lane
swap on every token, so the sum stage in front of them is feed-forward. The
requantizer's token chain has the same stages, so it takes a finished slot
group one cycle later than release 1.3 did, which leaves the cycles a pixel
as they were (13.523 on the top's workload case, 13.522 in release 1.3).
The round bit comes from a one-hot round mask, and the round mask, the
saturate mask and the shift depend only on the layer, so the requantizer
loads them when the pass starts.

Register groups that hold data for a later valid cycle load only in the
cycle that carries it: the tile's pixel, kernel and control port registers
load with their valid or start, and the requantizer's output stage loads
when a slot group finishes. At the top the kernel bus registers of the
kernel store and of each strip port load with the kernel valid, and the
tile's row count and shift with the pass start.

Top
---

The spine holds, from west to east, the cost input register and the strip
distributor, the AHB-Lite slave with its registers and the two kernel
macros at the centre, and the output merge, the soft-argmin and the output
register at the east end. The kernel store broadcasts a layer's 54 words to
all four tiles at once over the kernel bus.

Clocks and resets
-----------------

=========== ====== ========== ==========================================
Clock       Port   Period     Domain
=========== ====== ========== ==========================================
clk         clk    625 ps     tiles, spine, cost and output ports
hclk        hclk   2857.14 ps AHB-Lite slave and registers
shift       both   10 ns      scan shift, both clocks from the tester
=========== ====== ========== ==========================================

clk and hclk are asynchronous. rst_n is asynchronous at its port. Two flops
synchronize it in the clk domain, and the result is the synchronous reset of
every core control register; the tiles take it through a registered fan-out.
Data registers that a valid bit qualifies (pixel, product, accumulator and
FIFO words) have no reset, which saves a reset term on most of the flops and
lets their clock gates stay shut during reset. No control output depends on
them, which our four-state reset simulation checks on each netlist.
hresetn is released synchronously to hclk, as AHB-Lite requires, so it is
timed as an hclk input within the AHB budget and used directly as the
synchronous reset of every fabric register. A synchronizer on it would keep
the slave in reset for two cycles after the bus has left reset, and an AHB
address phase cannot be refused.

The domains exchange commands by four-phase handshakes, idle at 0. The
source holds the data in registers without reset and raises a request only
while its synchronized acknowledge is low; the destination acts once on
each new request. A reset of either side therefore leaves no edge behind: a
request may be lost, but never repeated or invented. The core's busy flag,
its reset state and the held kernel set reach the fabric through
synchronizers. Every crossing path is bounded by set_max_delay of one core
period (625 ps from release 2.0, 689.66 ps before) with the hold check
removed, and so is rst_n.

Modes and scan
--------------

The two modes are ``func`` and ``shift``. Scan is full, with mux-D scan
flops (SDFH, which has only QN, so the chains invert). Chains never mix
clk and hclk and never end on a synchronizer's first stage, and none is
longer than about 1,000 flops. A tile has 8 chains; the top has 11 clk
chains and 1 hclk chain of its own, and passes the tiles' 32 chains to its
scan ports. Clock gates are ICG cells whose SE pin takes scan_en, and scan_en also
forces every SRAM's chip enable and write enable off. The scan ports are
declared in the RTL, with outputs tied low, and the flow stitches the chains.

Both levels time every chain end in the functional mode at the core clock,
on the same two arcs: scan_in to the SI pin of the chain's first flop, and
the chain's last flop through its output gate to scan_out. The top sees these
arcs through the tile's timing views, which are written with scan_en free,
so the tile must hold them on its own too. From release 1.2 the tile's
functional mode therefore frees scan_en
(in releases 1.2 and 1.3 a file of its own, cva_tile.func_chain_ends.sdc,
read after the functional
constraints) and gives the chain ends 350 ps outside the tile, what the top
used on them in release 1.1: its own scan budget, the pins on its south
edge, the channel and the spine. Paths from scan_en are bounded by the shift
mode's room (5.5 ns), because scan_en never switches while the core clock
runs, and their hold stays timed. Release 1.1's constraint files are
unchanged, so its tile saw these arcs only at the top. One earlier layout
(run power-1) missed the top's budget there by 122 ps.
From release 2.0 the tile's functional constraints free scan_en themselves,
so the layout's repair sees the same arcs as sign-off, and the chain ends
get 300 ps outside the tile (the top measured 283 ps in release 1.3).

scan_en itself switches only on the tester's clock, between shift and the
capture cycles. The top's functional mode holds it at 0, as the SoC ties it
in use, and gives it no budget. The top's shift mode leaves it free, so that
mode times shift and capture at 100 MHz together with the tree from the
scan_en pin through the channel to the spine's scan muxes, the clock gates'
SE pins, the kernel SRAMs' enable gates, the scan output gates and the four
tiles' scan_en pins, for setup and hold. The tester drives scan_en against
both clocks, so it gets the tester's 4 ns against clk and against hclk, and
in this mode the crossings' bound of one core period starts at their
registers. Each tile is timed there through its timing view (a setup of
about 1 ns on scan_en at SS). The tile's own constraints bound its inside by
5.5 ns and leave 4.5 ns outside, so the top's tree to a tile pin may take
500 ps. The tile pins therefore hang on a branch of their own from the port
buffer, since the tree along the spine's scan flops took up to 1,062 ps to
reach them. The flat timing times every path from scan_en into the tiles'
flops and holds the arrival at each tile's first scan_en load to 4.5 ns
after the mean clock arrival at that tile's registers.

Cell list
---------

The yield-approved cells are derived at build time from the kit's Liberty
files. The script drops every cell below unit drive, every combinational
cell with more than four inputs, and every SLVT flop, latch and clock gate,
and adds nothing. Synthesis, clock tree, repair, hold and ECO steps use only
the approved list. Our own checks hold each final netlist to the list, to
SLVT at 32% of instances or less, and to hold buffers under 7% of cell area,
at each level.

Timing budgets
--------------

Until release 1.3 the core period was 689.66 ps (1.45 GHz), and this
section gives the budgets at that clock. Release 2.0's budgets at 625 ps
are in its own section. At the slow corner the core period is 689.66 ps,
less 20 ps of setup
uncertainty, with 5% OCV on cells and nets. The SRAM views are typical only,
so they are derated by 10%, and the 218 ps read access becomes 240 ps.

The gather path runs in one cycle from the read-address register through
the macro to the lane operand register:

================================================ ====
Gather path item                                  ps
================================================ ====
setup uncertainty                                 20
SRAM read access, derated                         240
macro pin to the far lane, up to 180 um            90
macro select and pair select                       85
slot rotation (9:1)                               100
operand register setup and 5% derate               60
total, before clock skew                          595
================================================ ====

That leaves about 75 ps. The macro clock pins hang on their own branch of
the tree, about 50 ps ahead of the register tree at the slow corner (about
27 ps at the fast corner). The built trees come to about 42 ps at the slow
corner and 13 ps at the fast one in release 1.1, because the branch already starts at the
clock port's own net; hold repair makes up the rest at the macro inputs. That costs the gather path 50 ps of its margin
but covers most of the macros' 50 ps input hold, which would otherwise need
about five buffers on each of the 74 inputs of every macro. We budget one
hold buffer per macro input at the fast corner: 26 x 74 = 1,924 buffers a
tile. At 0.073 um2 a BUFx2 that is 140 um2, 3% of the tile's 4,546 um2 of
cells, inside the 7% limit but no longer small.

The accumulator adds a registered sum of four products into a 24-bit
accumulator with one carry-propagate adder. The largest sum,
108 x 128 x 128, fits in 22 signed bits.

The tile's worst setup path is the lane multiplier, from the gather's
operand register to a lane's product register, and its worst hold is the
pixel writer into a row-buffer macro's write data. The power changes of
release 1.1 leave both as they were. The operand and product registers, the
multipliers, the writer's pair registers and the macros' data inputs are
unchanged. The new terms sit only in enables: the bank mask joins the row
buffer's registered macro enables, a zero tap holds the weight register's
clock gate shut, and the skipped kernel reads change only the kernel macro's
enable. The macro clock branch is built as before. What moves either path is
the layout, so each release record gives both slacks beside those of 1.0.

The cost and output ports are registered within a few microns of their
pins, which leaves about 400 ps inside for each. The AHB ports have 1.4 ns
outside and about 1.3 ns inside.

Both sides of every tile port are registered, but for res_ready below, and
the top's register for each sits in the spine next to the tile's port edge.
An input then takes the top register's clock-to-output (about 100 ps at SS),
a buffer and up to 40 um of spine wire (about 45 ps) and up to 30 ps of
skew, about 175 ps, and an output about 105 ps. The tile's constraints give
each 220 ps outside, counted from the tile's mean clock arrival, which
leaves the tile 450 ps.

res_ready steers the tile's result FIFO in the same cycle (the read pointer,
the port register's load and res_valid) instead of landing in a register
first, and it is kept that way. The top must launch res_ready from a
register, the ready flop of the spine's result stage, and bring it to the
tile's pin within the same 220 ps. The tile's sign-off holds its side to the
budget, and the flat timing of the top with its four tiles (``make checks``)
times the whole path.

Throughput
----------

Three passes of 1,024,000 pixels at 30 frames/s in 1.45 GHz leave 15.73 core
cycles a pixel. Four tiles at L = 4 take 54/4 = 13.5 cycles, 14% faster. The
bank conflicts, budgeted at 2%, bring that to about 13.8 cycles, which keeps
12% in hand. L = 3 would take 18 cycles and L = 2 27, so only L = 4 meets
the frame rate. The workload testbench measures the cycles a pixel over
the steady rows of a full-width frame, input always offered and output
always accepted. Its bases, and those of the whole-frame run, are random
walks (steps of -3 to 3 along a row, every third row uniform at random, with
uniform stretches), since the bank conflicts and so the cycles a pixel
depend on them.

Floorplan
---------

The top is a 2x2 array of tiles around a horizontal spine. u_tile0 (strip 0)
is north-west in orientation MX, u_tile1 south-west in R0, u_tile2 north-east
in R180 and u_tile3 south-east in MY, so that every tile's port edge faces
the spine. Data flows west to east along the spine: cost pins on the west
edge at the spine, output pins on the east edge at the spine, AHB pins on the
north edge at the channel, and scan pins on the south edge at the channel.
Top signals route on M2 to M7, and M8 and M9 carry the power mesh.

A tile is a 3:2 rectangle whose ports all lie on M5 on its long edge facing
the spine. From the port edge inwards it has an interface band (pixel
writer, kernel macros, weight registers, requantizer, result FIFO and
sequencer), a row of 12 row-buffer macros, the gather and lane band with the
MAC lanes at its centre, and a second row of 12 macros at the far edge. The
macros of each row form facing pairs around a pin channel that opens into
the gather band. The near row uses MY and R0 and the far row MX and R180, so
that in both rows the read-data pins face the band.

The outline follows from the cell area. The macros take
24 x 16.72 x 42.0 + 2 x 16.72 x 21.6 = 17,576 um2. With A the synthesized
cell area, the core must hold (A + 17,576) / 0.62 at the starting
utilization of 62%. The height is a multiple of 8.64 um, the common multiple
of the 0.27 um row and three 0.064 um M6 tracks, and the width is 1.5 times
the height, rounded to the 0.048 um grid. The first estimate of 9,500 um2 of
cells gave 259.2 x 172.8 um. The synthesized 4,546 um2 needs
(4,546 + 17,576) / 0.62 = 35,680 um2, and the nearest 3:2 outline at or below
62% is 233.28 x 155.52 um (18 x 8.64 um high), 36,279 um2 at 61%. A row of 12
macros takes 200.64 um of its width, which leaves six pin channels of 5.44 um
between the facing pairs.

The spine is 64.8 um tall (2025 x 0.032 um) and the channel between the west
and east tiles 10.824 um (451 x 0.024 um), so the die is
2 x 233.28 + 10.824 = 477.384 um wide and 2 x 155.52 + 64.8 = 375.84 um tall. A
mirrored copy's M6 tracks land on the top's grid only if its origin is an odd
multiple of 0.032 um away from the unmirrored copy's in y, and its M5 pins only
if an odd multiple of 0.024 um in x. The tile's height is 4,860 M6 pitches and
its width 9,720 half M5 pitches, both even, so the odd spine and channel give
exactly that.

Reserved tracks and buses across the spine
------------------------------------------

Every third M6 track is reserved across the whole tile for the top's spine
and kernel buses; the tile's router and straps keep off them and the tile
abstract leaves them open. At the middle of the spine the horizontal buses
are the pixel buses of tiles 2 and 3 (2 x 266 wires), the result buses of
tiles 0 and 1 (2 x 266), the kernel bus (71) and a few control wires, about
1,150 in all. The spine itself offers about 1,800 M2, 1,350 M4 and 1,000 M6
horizontal tracks, and the reserved M6 tracks over the tiles add about 900
a tile row.

Power and IR drop
-----------------

Each 256x64 macro counts 1.4 mW and each 128x64 macro 0.9 mW in the drop
analysis, on top of the macro's own Liberty power, which is 1.345 pJ on each
clock edge, 3.9 mW with the clock running at 1.45 GHz. Gating the clocks of
idle macros therefore matters for power as well as for the analysis. A tile
draws 59.1 mW in its sign-off workload run (70.8 mW in release 1.0), of which
35.4 mW is the fixed SRAM allowance. The macro clock edges a pixel are close
to the least that the data flow needs: 54.4 for the row buffer against 54.2,
and 17.9 for the kernel against 16.0.

The 3% static drop per rail is shared between the levels, because their
drops add: 1.0% inside a tile, fed at its M6 pins, and 2.0% at the top, fed at
the bumps. The top's drop analysis draws each tile's current from the tile's
own signed-off workload run at the tile's M6 supply pins, so the top's mesh
carries four tiles plus its own logic. M6's width table allows only
minimum-width straps on the free tracks, so the tile's M6 straps are many and
narrow and its wide straps are on M5. The tile's supply pins are short pieces
of its M6 straps at the points where the top lands its M7 via stacks, no more
than 10 um apart, so that the tile's own analysis includes the M6 straps
between them.

The top's sources are flip-chip bumps on a 50 um pitch per rail, with 16 um
pads over M9. They form a checkerboard: VDD sits on a 50 um square grid and
VSS on the same grid shifted by 25 um in x and y, so every column of bumps
carries one rail. The field is centred on the die with as many 25 um columns
and rows as hold whole pads, 19 by 15 on the 477.384 x 375.84 um die, which
gives 80 VDD and 63 VSS bumps. ``make bumps`` (scripts/bumps.py) writes them
from the routed outline into signoff/cva_top.bumps.toml, each bump as feed
points one strap width apart on the M9 straps of its rail under its pad.

The top's grid follows the bumps:

=========== ============================ ==========================================
Layer       Straps                       Purpose
=========== ============================ ==========================================
M9          three of 2.0 um, 6 um apart, under every column of bumps, each pad on
            every 25 um                  three straps of its own rail
M8          1.6 um, 10.8 um pitch        spreads the current across the columns
M7          0.544 um, 8.64 um pitch      over the tiles, on every M6 supply pin
M5          0.216 um, 4.32 um pitch      in the spine and channel, taps the M1
                                         and M2 rails
=========== ============================ ==========================================

The spine's M1 and M2 rails are 18 nm wide. With M5 taps 8.64 um apart, a
clock buffer 8 um from the nearest tap, at the end of a rail beside a kernel
macro, was 6.6 mV down, most of it along its rail. With taps every 4.32 um
the worst cell of the spine is 2.1 mV down in all.

With the workload's activity, sign-off counts 244.1 mW at the top in release
1.1: the four tiles at 59.1 mW each (236.4 mW), and the two kernel macros and
the top's own cells with 7.7 mW. That is 0.35 A on each rail, about 4.4 mA
for a VDD bump and 5.6 mA for a VSS bump. Sign-off reads a worst drop of
0.45% on VDD and 0.28% on VSS against the top's 2.0%. The top's drop at the
tiles' pins was at most 0.9 mV (0.13%) at 1.0's higher power, so a tile's
worst cell sees about 0.87% in all.

Sign-off setup
--------------

The two levels are signed off by signoff/cva_tile.toml and
signoff/cva_top.toml, which include the specification's limits, with the
designs in designs/cva_tile.json and designs/cva_top.json. The tile signs off
first, and the top reads its LEF, GDS and Liberty for each corner. The SRAMs
are fakeram_256x64 and fakeram7_128x64 from the kit's platform, behind our
own wrappers. The kit ships no model for fakeram7_128x64, so we wrote one.

Release 1.2: rounding as an ECO
-------------------------------

This section and the next describe releases 1.2 and 1.3 as they were
built. Their patches, scripts and configurations are in the commits of those
releases (runs/releases.rst), and main's build no longer includes them.

Release 1.2 rounds half up in the requantizer instead of truncating (the
formula is in doc/interface.rst). Release 1.1's layouts are signed off, so
the change reaches them as an ECO. Release 1.1's RTL, constraints and flow
stay as they are, and ``make`` still rebuilds its routed databases byte for
byte: the release run checks them against eco/round/release-1.1.sha256,
written from run release-1.1.

The change itself is eco/round/round.patch: the requantizer, the reference
model, the case generator and the cases it writes. It touches no locked
file. ``make`` copies the project to build/round, applies the patch there and
synthesizes the copy. The requantizer adds no register. The round bit, a
7-bit increment and the saturating case of a shifted 127 with the round bit
set go into the cones of the existing ``low`` and ``saturate`` registers.

The tile's ECO works on 1.1's routed tile in three scripts:

1. eco/round/tile.tcl takes the fan-in cones of the 112 ``low`` and 16
   ``saturate`` registers from the new synthesis (listed by eco/cone.py,
   2,075 cells back to 396 register outputs) and copies them into the
   database under new names. Registers keep their names through layout, and
   each register output drives the same net there, so a cone's inputs are
   found by the register's name. Each changed register's D pin moves to its
   new cone, and every cell whose outputs then drive nothing is removed, the
   old cones with their hold and repair buffers.
2. The same script places the new cells among the start cells, which are
   locked: first at the mean of the pins they connect to, then spread by the
   global placer at a density of 0.7 and legalized. Placed at their means
   alone, the cones heaped up around the requantizer and did not route (run
   eco-1). The nets whose pins changed are routed again.
3. eco/round/timing.tcl is the flow's timing ECO with the start cells locked
   through the repair: sizes stay within their footprint, no cell is moved,
   and only buffers and the ECO's own cells are placed. It runs twice,
   the second time on the first one's extracted wires.

The tile's ports, pins, outline, macros, grid, clock tree and chains are
1.1's. The top's RTL is unchanged, and its layout gains only spare cells
(eco/round/top.tcl). It reads the ECO tile's LEF, Liberty and GDS. The tile's
abstract came out byte for byte equal to 1.1's.

Spare cells
~~~~~~~~~~~

Because 1.2 changes every layer anyway, it also places spare cells for later
metal-only fixes. A group holds ten approved gates (INVx2, BUFx2, NAND2x1,
NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AO22x1, XOR2x1), one scan flop
(SDFHx1) and the tie cell that holds all their inputs low. Outputs are open.
The groups sit on a regular grid over the tile's standard-cell area (29
groups, 348 cells, 1% of the tile's cells) and over the spine (26 groups, 312
cells), clear of macros and blocks by 3 um. Instance names start with
``spare_``. Spare flops carry no function, so they stay off the scan chains,
and the scan check skips the prefix for that reason. It still fails on a
functional flop off a chain. doc/integration.rst lists the groups.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

Each level has its own configuration, signoff/cva_tile_round.toml and
signoff/cva_top_round.toml, with the same locked limits as 1.1 and a
[frozen] table whose start is the rebuilt 1.1 database. Both run from the
copy's root, where the design files list the patched RTL at both levels and
the benches read the patched cases. The top's ``cva_tile`` macro names the
report of the cva_tile_round run, so that its ``levels`` check reads the ECO
tile's verdict. There is no lock beside the copy, so the release run checks
the lock at the project's root.

The tile keeps ports, pins, pin order, outline, clock tree and placement:
no start cell moves. The cells that the ECO removes are listed under except
in eco/round/cva_tile_removed.toml, which eco/write_except.py writes from
the ECO's own list. The top also keeps its logic and netlist apart from the
spares.

Release 1.3: the identifier's revision, as a metal-only ECO
------------------------------------------------------------

Release 1.2 rounds but still reads "CVA1" in ID, so software cannot tell it
from 1.1. Release 1.3 reads 0x43564132 ("CVA2"): the last character is the
requantizer's function revision, "1" for truncation and "2" for rounding half
up. 1.3 replaces 1.2 for every later use. Nothing else in the register map,
the ports, the datapath or the tile changes.

We treat 1.2's base layers as final, as once the base masks are ordered, so
the change is metal-only. Every cell of 1.2's routed top keeps its master,
orientation and place, fillers and spares included, and the change is
wiring on M1 to M4 with the vias V1 to V3 between them. V4 and M5 to M9 stay
exactly as in 1.2, which the frozen check holds.

The patch and the copy
~~~~~~~~~~~~~~~~~~~~~~

eco/revision/revision.patch goes onto a copy of the project of its own,
build/revision, after round.patch. It holds the ID constant of
cva_ahb_slave, the ID rows of the interface notes, the top bench's expected
ID, and the tile cases' directed sums at shift 21 described below. The bench
line is the one locked line that a patch may change, because the locked top
bench fixes the value that changes. ``signoff lock`` cannot judge the copy,
so scripts/check_copy.py compares the copy's locked files (tb/ and both limit
files) with the root's, where the lock passes, and fails on any difference
but that one line. Its unit tests show it failing on a second changed line.

The ID select
~~~~~~~~~~~~~

The read data register loads in the address phase, decoded straight from
haddr, so a registered select would come a cycle late and be shared by ID and
CONFIG. The select is therefore the address-phase term: a transfer that may
read, haddr[12:0] zero, under the reset gating of the existing next value.
Release 1.2's top netlist has it as one net, ``_17014_`` (AND4 ``_32070_``),
which alone drives ID bits 14, 22 and 30. In an ID read bit 0 of the next
value is 1 and bit 1 is 0, so:

* bit 0's OA211 takes ``_16977_ AND NOT _17014_`` on its B input, from the
  spares INVx2 and AND2x2. The OA211's output runs on M5 to M7 and is left
  alone.
* ``ahb_hrdata[1]`` takes ``_16991_ OR _17014_`` on its D pin, from a spare
  OR2x2.

The spares come from group 19 of the spine, the nearest to the AHB-Lite
slave (30.7 um from its fence along rows and columns). These are hclk paths
after the 1.4 ns AHB input budget, so the extra gate and about 65 um of wire
each way cost little of the 2.857 ns period. Hold gains, and no hold buffer
can be added anyway.

The metal stage
~~~~~~~~~~~~~~~

The flow's incremental router moves neighbouring nets and clock trunks
whatever their wire type, so the stage never routes in the database. It
starts from 1.2's routed top DEF, after make has rebuilt 1.2 and checked its
final DEF, database and GDS at both levels against eco/revision/release-1.2.sha256:

1. eco/revision/top.tcl reads the DEF into a scratch session, makes the
   connection changes listed in eco/revision/changes.tcl, turns every other
   net's wiring into special wiring, which the router passes by, and routes
   the changed nets on M2 to M4. Nets whose pins changed are routed anew.
   The select keeps all its wiring (it reaches M5) as fixed shapes and gets
   a branch from its driver to the two new pins, with its other pins set
   aside for the session. The router marks the held wiring at those set-aside
   pins, and the stage fails on any other marker.
2. eco/revision/splice.py puts the changed nets' wiring into the start DEF
   and leaves every other line as it was.
3. eco/revision/load.tcl reads the result into a database for the flow's
   reports and views, and runs the router's rule check on the whole top.

No filler step and no repair runs. The spare tables in doc/integration.rst
are written from each level's final DEF by connectivity (tied-low inputs and
no load), so the three spares wired in leave group 19 there.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

signoff/cva_top_revision.toml has the same limits and entries as
cva_top_round, reads the 1.3 copy's files, and adds the two planted ID
faults ("CVA3" and "CVA0"). Its [frozen] table starts from 1.2's top DEF and
keeps ports, pins, pin order, outline, clock tree and base layers, and the
layers V4 and M5 to M9. The check refuses an ``except`` name that matches no
change, and the spares keep their masters and places, so they are named in
the reason instead. The tile is signed off again from the 1.3 copy with
cva_tile_round.toml on its unchanged 1.2 layout, so that the top's
``levels`` check reads a tile verdict of the same run.

Directed rounding at shift 21
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's directed passes at shifts 22 and 23 were meant to meet sums at
the half. A pass's sum reaches at most 27 x 4 x 128 x 128 = 1,769,472 in
magnitude, below 2^21, so at shifts 22 and above every reachable sum lies
below the half and the round bit cannot change an output. The highest shift
where it can is 21. The 1.3 patch gives the tile case ``tile_rows2`` a first
pass at shift 21 whose sums hit exactly 2^20 and 2^20 - 1 (228 of each), and
a planted fault that drops the round bit at shift 21 alone is caught by that
case and by no case of 1.2. Shifts 8 to 20 still meet no sum at the half.

Release 2.0: the 1.6 GHz grade
-------------------------------

Release 2.0 runs the core clock at 1.6 GHz (625 ps) at the slow corner and
keeps every other requirement: the fabric clock and scan shift, the
uncertainties, hold at the fast corner, the I/O budgets as absolute delays,
the cell list, the SLVT share, the hold buffers, the drop and the tile
outline. It is a drop-in for release 1.3. The function and the ID ("CVA2"),
the ports, pins, pin order and outline of both levels, and the chain counts
(8 a tile, 44 at the top) are 1.3's, so the SoC's floorplan, package and
tester pin map stay. Inside the outlines everything is laid out anew from
RTL, and the test patterns are generated again from 2.0's netlists, as for
any new netlist. 2.0 replaces 1.3 for every later use.

The root's RTL, model, cases and notes carry 1.2's rounding and 1.3's ID, so
main builds the released function directly. The patches and scripts of the
two ECOs, and the configurations that signed them off, stay in the commits of
releases 1.2 and 1.3 (runs/releases.rst), from which ``make release-1.3``
rebuilds them.

Budgets at 625 ps
~~~~~~~~~~~~~~~~~

A core path has 605 ps after the 20 ps of setup uncertainty, with the same
5% OCV and the 10% derate on the SRAMs. Release 1.3's routed layouts, timed
at 625 ps before any change (runs/grade-timing.rst), missed by up to
49.6 ps, and 5,701 endpoints of the flat design came under +80 ps. The worst
groups were the requantizer, the pixel forks' clock gates behind a tile's
pix_ready, the soft-argmin's first sums, the accumulator and the lane
products. Each got a stage or a layout change:

======================== ============ ============================================
Path at SS               1.3 at 625   2.0
======================== ============ ============================================
lane products            -21.3 ps     weights held as Booth digits, encoded a
                                      cycle ahead in the kernel bank
accumulator              -26.7 ps     sum of four products registered in front
requantizer              -49.5 ps     a register between shift and saturate;
                                      masks and shift loaded at pass start
soft-argmin              -42.2 ps     the dividend's three-operand sum cut in
                                      carry-save form; synthesis at 625 ps
pix_ready to fork gates  -49.6 ps     a two-entry pixel stage at each tile port
out_ready                -32.5 ps     out_ready only selects between two
                                      precomputed next states
gather                   +13.9 ps     layout only (below)
tile chain ends          -18.9 ps     300 ps outside the tile instead of 350
======================== ============ ============================================

The gather path stays one cycle, and its selects and rotation were already
registered one-hot a cycle ahead. At 1.0's first placement it read 239.8 ps
of access, 325.4 ps through six x1 gates and 252.5 um of wire, and 29 ps of
setup, about +11 ps at 625 ps with ideal clocks. Its levers are the layout's:
the macro clock branch's lead, which the macro address, enable and
write-data pins pay for (+65.8 ps in 1.3 at 625 ps), the drive and
threshold of the six stages, and the wire from the far macro row. The gate
for the layout is a placed gather slack of at least +15 ps.

The port budgets stay absolute. The cost input keeps 255 ps outside and so
350 ps inside. The result port and out_ready keep 275 ps outside, which
leaves 330 ps. The tile's ports keep 220 ps outside, because the top's
register, buffer, wire and skew do not shrink with the period (at most
219 ps on kern_data in 1.3), and the tile keeps 385 ps. The tile's chain
ends get 300 ps outside, from the 283 ps that the top spends on them at SS.
Crossings between clk and hclk and the asynchronous rst_n keep set_max_delay
of one core period, now 625 ps. One set of constraints per level and mode
is read by synthesis, the layout's repair and sign-off alike, and the tile's
functional mode frees scan_en there, as sign-off has done since 1.2.

Pixel stages at the tile ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until 1.3 each fork reloaded a tile's pixel register in the cycle that the
tile took a word, so the fork's clock gate enables and its ready to the bus
waited on pix_ready from the far side of the spine. A registered copy of
pix_ready would have sent a row's first word twice, and the locked tile
testbench holds pix_ready to plain valid and ready. From 2.0 each tile has a
two-entry pixel stage at the top, next to its pixel port, built from the
existing pipe stage. Its ready to the fork is a register, so the forks wait
only on registers, and a tile's pix_ready reaches only its own stage's
enables and flags. The four stages add 1,064 flops to the top, about
1,004 a core chain.

Cell area of the tile
~~~~~~~~~~~~~~~~~~~~~

The outline stays 233.28 x 155.52 um = 36,280 um2, and the floorplan takes
it as given. At 62% starting utilization it holds 22,493 um2 of cells and
macros, so 4,917 um2 of synthesized cells beside the 17,576 um2 of macros.
Release 1.3's first synthesis had 4,546 um2. The Booth digits cost about
150 um2, so 2.0 also holds products in 15 bits (plus 127 x 128, which makes
them non-negative) and shares one copy of the digits between two lanes.

Power and throughput
~~~~~~~~~~~~~~~~~~~~

The power goals at the workload are 1.1's at the same energy a pixel. The
SRAM allowance of the specification (35.4 mW a tile, 144.4 mW at the top)
is fixed whatever the clock, and only the Liberty part scales by 1.6/1.45:

===== ================= ================ ================
Level SRAM allowance    Liberty part     goal at 1.6 GHz
===== ================= ================ ================
tile  35.4 mW           30.0 x 1.103     68.5 mW
top   144.4 mW          125.6 x 1.103    283.0 mW
===== ================= ================ ================

The stages add latency but not cycles a pixel, which may be at most 13.60
on the workload case and over a whole frame. At 13.60, three passes of
1,024,000 pixels run at 1.6e9 / (13.60 x 3,072,000) = 38.3 frames/s.

Sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

signoff/cva_tile.toml and signoff/cva_top.toml are 2.0's and include the
same locked limits, whose core period of 689.66 ps is the longest allowed.
Each adds a goal of at most 0.625 ns on period_ns, the power goal above,
every planted fault of 1.3 and the fault of every mutant proof, and a
[frozen] table against release 1.3's final DEF at that level that keeps
ports, pins, pin order and outline. ``make signoff`` rebuilds 1.3 from its
commit and checks its sums before it signs off.
