Reacher-CVA integration notes
=============================

Reacher-CVA is delivered as one hard block, ``cva_top``, of 477.384 x
375.84 um. It holds four copies of the hardened ``cva_tile`` (233.28 x
155.52 um each) in a mirrored 2x2 array around a 64.8 um horizontal spine,
with a 10.824 um channel between the west and east tiles. The spine carries
the cost input, the AHB-Lite slave, the two kernel SRAMs and the output
merge. Signals use M2 to M7, and M8 and M9 carry the power grid over the
whole die, so the SoC routes nothing across the block. The behaviour at the
ports is in the interface document.

This is release 2.1, the 1.6 GHz grade. The core clock runs at 625 ps at SS,
0.63 V and 100 C, and every other requirement is as in release 1.3. Release
2.1 is a drop-in for release 1.3 and replaces releases 1.3 and 2.0 for every
later use. It has release 2.0's RTL and tile, byte for byte, and a top laid
out again under corrected constraints: hclk at 2857.14 ps and scan_en timed
in the shift mode, with the tile pins on a branch of their own. The
function and ID ("CVA2"), the ports, pins, pin order and outline of both
levels, and the chain counts (8 a tile, 44 at the top) are 1.3's, so the
SoC's floorplan, package and tester pin map stay as they are. Inside the
outlines both levels are laid out anew from RTL on all layers. The chain
lengths therefore change, and test patterns must be generated again from
2.1's netlists.

Each figure below names the run that measured it, as listed in the table of
runs. Run grade-2 laid out the release 2.0 RTL, whose tile 2.1 keeps, and
run scan-en-2 laid out 2.1's top; their figures are the flow's own reports
or our checks on those layouts. Run release-2.1 signed off both levels.
Releases 1.0 to 2.0 are rebuilt from their own commits, as the run record
"Releases" describes under "Rebuilding a release".

Pins
----

Every pin lies on the die edge. The pin positions are in the LEF.

====== ===== ========================================== ===================================
Edge   Layer Ports                                      Band
====== ===== ========================================== ===================================
west   M4    clk, rst_n, cost_valid, cost_data,         spine, y from 156.52 to 219.32 um
             cost_ready (268)
east   M4    out_valid, out_data, out_ready (282)       spine, y from 156.52 to 219.32 um
north  M5    hclk, hresetn, ahb_* (89)                  channel, x from 233.78 to 243.60 um
south  M5    scan_en, scan_in, scan_out (89)            channel, x from 233.78 to 243.60 um
====== ===== ========================================== ===================================

The pins, their order and the outlines of both levels are release 1.3's.
Each level places its signal pins from a committed pin table written from
1.3's final DEF. The floorplan check (``make check-floorplan``) compares the
placed level with that table and with 1.3's final DEF. On the placed
layouts of run grade-2 it reads::

  check_floorplan cva_tile: build/cva_tile/6_detail_place.def
       pin table: 639 pins, 0 moved
       reference: 641 pins, 0 moved, 639 signal pins in order on 1 edges
  check_floorplan cva_tile: PASS (0 failures)
  check_floorplan cva_top: build/cva_top/6_detail_place.def
       pin table: 728 pins, 0 moved
       reference: 730 pins, 0 moved, 728 signal pins in order on 4 edges
  check_floorplan cva_top: PASS (0 failures)

Pins, pin order and outline pass at both levels.

Port budgets
------------

The budgets outside the block count from the mean clock arrival at the
block's port registers. Every functional port is registered next to its pin.
Minimum delays are 0 everywhere. Inputs were closed with a BUFx4_ASAP7_75t_R
driver and outputs with 10 fF. The constraints are
``constraints/cva_top.func.sdc`` and ``constraints/cva_top.shift.sdc``. They
take the mean arrival from ``at_mean_arrival`` in the sign-off command's
``sdc.tcl``, so a timer without that file needs ``-clock`` and the arrival
in its place.

============================================ ===== ================== ==================
Ports                                        Clock func               shift
============================================ ===== ================== ==================
cost_valid, cost_data                        clk   255 ps input       255 ps input
out_ready                                    clk   275 ps input       275 ps input
cost_ready, out_valid, out_data              clk   275 ps output      275 ps output
ahb_hsel, haddr, htrans, hwrite, hsize,      hclk  1.4 ns input       1.4 ns input
hwdata, hready, and hresetn
ahb_hreadyout, hresp, hrdata                 hclk  1.4 ns output      1.4 ns output
scan_in and scan_out of every chain but 11   clk   100 ps             4 ns
scan_in[11], scan_out[11]                    hclk  100 ps             4 ns
scan_en                                      clk   held at 0          4 ns input
rst_n                                        none  625 ps at most     625 ps at most
============================================ ===== ================== ==================

The budgets outside are absolute and did not shrink with the period. At
625 ps, after the 20 ps of setup uncertainty, they leave 350 ps inside the
block for the cost input and 330 ps for out_ready and the result port.
out_ready comes back from the receiver of the result port, so it now has the
output's 275 ps outside, where release 1.3 gave it the cost input's 255 ps.

rst_n is asynchronous and has no hold check.

Clocks and crossings
--------------------

======= ====== ========== ====== ==================== ===================
Clock   Port   func       shift  Setup uncertainty    Hold uncertainty
======= ====== ========== ====== ==================== ===================
clk     clk    625 ps     10 ns  20 ps                8 ps
hclk    hclk   2857.14 ps 10 ns  80 ps                8 ps
======= ====== ========== ====== ==================== ===================

Cells and nets carry 5% OCV, and the SRAMs 10%. clk and hclk need no phase
relation. The domains meet only in four-phase handshakes: the command
request and acknowledge, the core's reset state, its busy flag and the held
kernel set each pass two flops of ``cva_sync``, and the command data is held
still in the fabric while the request is high. Every crossing path and
rst_n is bounded by ``set_max_delay`` of one core period (625 ps) with
``-ignore_clock_latency``, and has no hold check. The SoC keeps these
exceptions as they stand in the constraints.

Resets
------

Both resets act on clock edges inside the block, so each clock must run
while its reset is low.

======== =================================== =============================================
Reset    Takes                               At the ports
======== =================================== =============================================
rst_n    asynchronous at the pin, two flops  The core is in reset from 2 or 3 clk cycles
         to clk; resets the core and the     after rst_n falls until 2 or 3 after it
         tiles, drops every queued pixel     rises. cost_ready and out_valid are low in
         and result, keeps the kernel store  reset, and cost_ready stays low until a new
                                             START (out_data has no reset). On AHB,
                                             STATUS.CORE_RESET rises and BUSY falls within
                                             4 hclk cycles, and a START or kernel write in
                                             flight ends as the interface document gives.
                                             CORE_RESET falls 31 clk cycles after the core
                                             leaves reset.
hresetn  released on hclk and timed as an    ahb_hreadyout 1, ahb_hresp 0, ahb_hrdata 0;
         AHB input; resets CONFIG, SHIFT     the first transfer after release is taken.
         and a held kernel low half          A running frame goes on at the cost and
                                             output ports.
======== =================================== =============================================

The DMA engine
--------------

The DMA streams each pass's input in raster order and writes each pass's
results with four address pointers, one a strip, because the results leave
strip-interleaved. Between passes it reorders them to raster order, since
pass p+1 reads them as its input. cost_ready stays low until the host has
started a frame with CTRL.START, and between passes, so the DMA can offer
words at any time.

Scan
----

Scan is full, with 44 chains of SDFH flops, each between scan_in[n] and
scan_out[n]. Each tile has eight chains on its own scan ports, which the top
passes through as chains 8k+12 to 8k+19 for tile k. Chains 0 to 10 hold the
top's clk flops and chain 11 its hclk flops. The counts are 1.3's, and the
lengths are 2.0's own, and 2.1's are the same:

=============== ======== ========================= =========================
Chains          Clock    Flops a chain in 2.0      Release 1.3
=============== ======== ========================= =========================
0 to 10         clk      1,005 to 1,007            907 or 908
11              hclk     208                       208
8k+12 to 8k+19  clk      780 or 781                761 or 762
=============== ======== ========================= =========================

The figures come from our scan shift simulation (``make scan``) on the
netlists of runs grade-2 and scan-en-2, which passed through all 8 chains of the tile
(longest 781 flops) and all 44 chains of the top (longest 1,007). Release
1.3's are traced by the floorplan check in the final DEF of both levels,
which is that of run release-1.3. The pixel stages that 2.0 adds at the tile
ports put about a hundred more flops on each of the top's clk chains, which
the specification's "about 1,000 flops at most" allows. The chain count is
fixed by the ports, and the floorplan check holds each chain to 1,010. The
spare flops are on no chain.

SDFH has only an inverting output, so a chain inverts at every flop. No
chain mixes the two clocks or ends on a synchronizer's first stage.

In shift, scan_en is 1 and both clock pins run at 100 MHz from the tester,
which has 4 ns on each side. scan_en opens every clock gate and holds every
SRAM's chip and write enables off. In functional mode scan_en is 0 and every
scan_out is low. The SoC must tie scan_en to 0 in use, since the functional
constraints hold it there and time no path from it. The shift constraints
leave scan_en free, so they time its switching between shift and capture on
the tester's clock, for setup and hold, from the pin through the channel to
the spine's scan muxes, clock gates, SRAM enable gates and scan output
gates, and to the four tiles' scan_en pins. The tiles' pins hang on a
branch of their own from the port buffer, because each tile's constraints
leave only 4.5 ns of the 100 MHz period outside it for scan_en. The flat
timing of run scan-en-2 reads an arrival at the tiles' first scan_en loads
of 4,308 to 4,411 ps at SS after the tiles' mean clock arrival, and a worst
slack on paths from scan_en of +1,154.7 ps for setup at SS and +9.5 ps for
hold at FF. No test patterns are delivered. Because the chain lengths
and the flops on every chain differ from 1.3's, patterns made for 1.3 do not
apply, and they must be generated again from 2.1's netlists.

Power
-----

The power goals of release 2.0 at the workload at 1.6 GHz are 68.5 mW a
tile and 283.0 mW for the block, which is 0.40 A a rail at 0.7 V. They are
release 1.1's goals at the same energy a pixel, with the specification's
fixed allowance for the SRAMs (35.4 mW a tile, 144.4 mW for the block) left
unscaled. Release 2.1 draws 61.50 mW a tile and 254.37 mW in all at the
workload (run release-2.1). Release 1.3 drew 59.80 mW a tile and 246.9 mW
in all at 1.45 GHz (run release-1.3).
The power beyond the SRAM allowance follows the workload, and the tile's own
workload case has random bases, so on smooth disparity maps the skipped
kernel reads save less than there.
Only static drop was analysed.

The analysis assumes flip-chip bumps on a 50 um pitch for each rail, with
16 um pads over M9, in a checkerboard centred on the die: VDD on a 50 um
square grid from (13.692, 12.92) um, and VSS on the same grid shifted by
25 um in x and y. That makes 80 VDD and 63 VSS bumps, which
``signoff/cva_top.bumps.toml`` lists as feed points. The bumps are held at
the ideal supply, so the package's and SoC's drop comes on top.

The static drop per rail is split 1.0% inside a tile, from its M6 supply
pins, and 2.0% in the top, from the bumps.

========================= ============= ========================= ==========================
Drop                      Budget        Release 1.3 at sign-off   Release 2.1 at sign-off
========================= ============= ========================= ==========================
inside a tile             1.0%          0.75% VDD, 0.60% VSS      0.82% VDD (release-2.1);
                                        (release-1.3)             flow's estimate 1.06% VDD,
                                                                  0.73% VSS (grade-2)
top, from the bumps       2.0%          0.45% VDD (release-1.3)   0.77% VDD, 0.31% VSS
                                                                  (release-2.1)
top, at the tiles' pins   (in the 2.0%) 0.9 mV (0.13%) at most    not reported apart
                                        (grid-3)
========================= ============= ========================= ==========================

The flow's own analysis of the tile runs at the typical corner, toggles
every net at a fifth of the cycles and clocks every SRAM on each cycle, so
it draws more than the workload does. Its 1.06% on VDD is over the tile's
share, and sign-off's analysis at the workload decides. On the layouts of
run grade-1 the same analysis read 1.06% on VSS where sign-off read 0.84%.

The top's grid is drawn from the outline by ``flow/cva_top/pdn.tcl``, the
same since run grid-2. Positions are strap centres, with k counting from 0.

===== ========== ======================================== ================================
Layer Direction  Straps                                   At the die edges
===== ========== ======================================== ================================
M9    vertical   2.0 um, three 6 um apart under every     VDD groups centred at x = 13.692
                 bump column; the columns alternate VDD   + 50k um, VSS at 38.692 + 50k;
                 and VSS every 25 um                      VDD from y = 2.17 to 370.97 um,
                                                          VSS from 7.57 to 365.57 um
M8    horizontal 1.6 um on a 10.8 um pitch                VDD at y = 2.97 + 10.8k um, VSS
                                                          at 8.37 + 10.8k; from the west
                                                          edge to 1 to 8 um short of the
                                                          east edge
M7    vertical   0.544 um on 8.64 um, over the tiles      on every tile supply pin
M5    vertical   0.216 um on 4.32 um, in the spine and    taps the M1 and M2 rails
                 the channel
===== ========== ======================================== ================================

The supply pins of the LEF are the grid's stubs at the die edges: M7 on the
north and south edges over the tiles, and M8, M2 and M1 on the west edge.
The bumps land on the M9 straps, which the LEF does not give as pins.

Reserved M6 tracks
------------------

Inside each tile every third M6 track (one in 0.192 um) is left free by the
tile's router and straps and open in its abstract. The floorplan check finds
all 810 of them blocked in run grade-2. The top routes its spine and kernel
buses over the tiles on them. The tile also keeps M6 out of a 0.6 um band
along its port edge, where the top reaches the tile's M5 pins. None of this
is open to the SoC, because the block's own abstract closes every layer up
to M9.

The SRAM views
--------------

The SRAMs are the kit's fakeram_256x64 (24 row-buffer macros a tile and the
two kernel macros of the spine) and fakeram7_128x64 (the two kernel macros
of a tile). Their Liberty views are typical only, and the constraints derate
them by 10% at every corner. The kit has no layout for them, so both GDS
files leave them as empty cells. Every timing, power and drop figure that
includes them is an estimate.

The tile's res_ready
--------------------

Every tile port is registered on both sides but one. res_ready steers the
tile's result FIFO in the same cycle: it moves the read pointer, loads the
port register and sets res_valid. The top must launch it from a register
(the ready flop of the spine's result stage) and bring it to the tile's pin
within the tile's 220 ps input budget, counted from the tile's mean clock
arrival. Release 2.0 keeps that budget at 625 ps, which leaves the tile
385 ps. The tile's flow report of run grade-2 meets every path of its
functional constraints at SS with +56.2 ps, this one included. The flat
timing of the top with its four tiles (``make checks``) times the whole
path. In release 2.1 it reads setup +20.8 ps at SS and hold +6.2 ps at FF
over all functional paths (run release-2.1). The path's own slack at the
pin is not recorded.

Hand-off set
------------

``make handoff`` builds both levels' views from the RTL, where they are not
already built, and gathers them in ``build/handoff``. ``BUILD=DIR`` takes
another build folder, and ``HANDOFF_RUN=NAME`` names the run in the
manifest (the build folder by default). The timing views are at 1.6 GHz.
The target fails if a level's functional constraints give clk any period
other than 625 ps.

Release 2.1's set is the one that run release-2.1 gathered from commit
538c1d1 with a clean tree. Its tile views are release 2.0's. Each timing
view there was written in a session
that loaded one corner only: the tile's fast view gives res_valid a
clock-to-output of 209.8 ps at its smallest load, the typical 271.3 ps and
the slow 379.0 ps, so the fast view does not carry slow delays that would
hide a hold miss at the SoC.

============================== ===================================================
File                           Contents
============================== ===================================================
LEVEL/LEVEL.gds                layout, with the SRAMs as empty cells
LEVEL/LEVEL.lef                abstract
LEVEL/LEVEL_slow.lib,          timing models at SS, TT and FF, each corner in its
_typical.lib, _fast.lib        own session of the static timer, from the func
                               constraints without the driving cells and with
                               scan_en free
LEVEL/LEVEL.v                  final netlist, with scan
LEVEL/LEVEL_slow.spef,         parasitics of the routed level
_typical.spef, _fast.spef
LEVEL/LEVEL.func.sdc,          constraints of each mode
LEVEL.shift.sdc
cells/cell_list.py,            the cell-list script and the approved list it
cells/approved.txt             wrote, checked against the installed kit first
MANIFEST.txt                   size and sha256 of each file, its source, the
                               commit, whether the tree was dirty, and the run
============================== ===================================================

The kit has a single set of extraction rules, so the three SPEF files of a
level are copies of one extraction, and the corners differ only in their
cell libraries. Sign-off treats ASAP7 the same way. cva_top's SPEF holds the
top's own nets, and each tile copy takes cva_tile's SPEF under its instance
name (``read_spef -path u_tile0`` and so on).

The target fails, and leaves no set, when any view is missing, empty or
lacks what its kind must hold (a GDS header, the level's MACRO, cell, DESIGN
or module name), or when the approved list differs from what the script
writes from the installed kit.

The router left no marker at either level in runs grade-2 and scan-en-2.
Both levels are
checked against the kit's DRC deck at sign-off, which runs it on a draw of
windows, about a fifth of each die, so the rest is not checked.

Spare cells
-----------

Both levels carry spare cells for later metal-only fixes, about 1% of each
level's cells. The flow's spare stage (``flow/common/spares.tcl``) puts them
down after the scan chains are stitched, in groups on an even grid over the
core, off the macros and fences. Each group holds INVx2, BUFx2, NAND2x1,
NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AO22x1 and XOR2x1 (all RVT), one
SDFHx1 scan flop, and a TIELOx1 that holds every input of the group low. The
outputs are open, and the flop's clock is tied low too. Instance names are
``spare_g<group>_<cell><index>`` and the tie net is ``spare_g<group>_low``.
A fix reconnects the pins it needs and leaves the rest tied.

Because the stage comes after stitching, the spare flops are on no scan
chain, and the scan check passes over every ``spare_`` name. A fix that
gives a spare flop a function must therefore stitch it into a chain and
rename it, or the check will not see it.

In run scan-en-2 the stage put 29 groups (348 cells, 0.99% of 35,147 cells)
into the tile, as in run grade-2, and 26 groups (312 cells, 0.99% of 31,390
cells) into the top. The tables below count as a spare every cell whose
inputs are all on a tie-low net and whose outputs load nothing, whatever its
name, so a group that a fix has used shows fewer cells. They are written by
``make spare-tables`` (``scripts/spare_table.py``) from the final DEF of each
level of run scan-en-2, where every group is whole. Group centres are in the level's
own coordinates.

cva_tile: 29 groups, 348 cells (29 AND2x2_ASAP7_75t_R, 29 AO22x1_ASAP7_75t_R, 29 AOI21x1_ASAP7_75t_R, 29 BUFx2_ASAP7_75t_R, 29 INVx2_ASAP7_75t_R, 29 NAND2x1_ASAP7_75t_R, 29 NOR2x1_ASAP7_75t_R, 29 OAI21x1_ASAP7_75t_R, 29 OR2x2_ASAP7_75t_R, 29 SDFHx1_ASAP7_75t_R, 29 TIELOx1_ASAP7_75t_R, 29 XOR2x1_ASAP7_75t_R).

====================== ================== =====
Tie cell               Centre (um)        Cells
====================== ================== =====
spare_g0_tie           10.6, 53.1         12
spare_g1_tie           31.2, 53.0         12
spare_g2_tie           52.9, 53.2         12
spare_g3_tie           73.8, 53.0         12
spare_g4_tie           95.0, 53.1         12
spare_g5_tie           116.2, 52.8        12
spare_g6_tie           137.7, 53.0        12
spare_g7_tie           158.7, 53.1        12
spare_g8_tie           179.7, 53.0        12
spare_g9_tie           200.8, 53.0        12
spare_g10_tie          222.0, 53.1        12
spare_g11_tie          10.6, 74.1         12
spare_g12_tie          31.8, 74.1         12
spare_g13_tie          52.5, 74.1         12
spare_g14_tie          95.1, 74.4         12
spare_g15_tie          116.3, 74.1        12
spare_g16_tie          137.9, 74.0        12
spare_g17_tie          158.5, 74.1        12
spare_g18_tie          179.8, 74.2        12
spare_g19_tie          200.6, 74.1        12
spare_g20_tie          221.6, 74.2        12
spare_g21_tie          10.7, 137.8        12
spare_g22_tie          31.4, 137.8        12
spare_g23_tie          52.8, 137.9        12
spare_g24_tie          73.6, 137.4        12
spare_g25_tie          158.4, 137.7       12
spare_g26_tie          179.5, 137.9       12
spare_g27_tie          201.1, 137.5       12
spare_g28_tie          222.0, 137.9       12
====================== ================== =====

cva_top: 26 groups, 312 cells (26 AND2x2_ASAP7_75t_R, 26 AO22x1_ASAP7_75t_R, 26 AOI21x1_ASAP7_75t_R, 26 BUFx2_ASAP7_75t_R, 26 INVx2_ASAP7_75t_R, 26 NAND2x1_ASAP7_75t_R, 26 NOR2x1_ASAP7_75t_R, 26 OAI21x1_ASAP7_75t_R, 26 OR2x2_ASAP7_75t_R, 26 SDFHx1_ASAP7_75t_R, 26 TIELOx1_ASAP7_75t_R, 26 XOR2x1_ASAP7_75t_R).

====================== ================== =====
Tie cell               Centre (um)        Cells
====================== ================== =====
spare_g0_tie           237.2, 18.5        12
spare_g1_tie           237.5, 55.1        12
spare_g2_tie           237.6, 128.1       12
spare_g3_tie           18.1, 165.0        12
spare_g4_tie           55.0, 165.1        12
spare_g5_tie           127.7, 164.8       12
spare_g6_tie           164.5, 164.9       12
spare_g7_tie           200.7, 164.7       12
spare_g8_tie           274.1, 164.7       12
spare_g9_tie           310.5, 164.7       12
spare_g10_tie          347.7, 164.7       12
spare_g11_tie          420.3, 164.8       12
spare_g12_tie          456.9, 165.0       12
spare_g13_tie          18.3, 201.0        12
spare_g14_tie          55.1, 200.9        12
spare_g15_tie          127.9, 201.1       12
spare_g16_tie          164.4, 201.0       12
spare_g17_tie          201.6, 201.4       12
spare_g18_tie          274.5, 201.0       12
spare_g19_tie          309.9, 201.1       12
spare_g20_tie          347.0, 201.2       12
spare_g21_tie          421.1, 201.1       12
spare_g22_tie          457.3, 201.0       12
spare_g23_tie          237.4, 237.7       12
spare_g24_tie          237.4, 310.6       12
spare_g25_tie          237.3, 347.4       12
====================== ================== =====
