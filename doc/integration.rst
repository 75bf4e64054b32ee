Reacher-CVA integration notes
=============================

Reacher-CVA is delivered as one hard block, ``cva_top``, of 477.384 x
375.84 um. It holds four copies of the hardened ``cva_tile`` (233.28 x
155.52 um each) in a mirrored 2x2 array around a 64.8 um horizontal spine,
with a 10.824 um channel between the west and east tiles. The spine carries
the cost input, the AHB-Lite slave, the two kernel SRAMs and the output
merge. Signals use M2 to M7, and M8 and M9 carry the power grid over the
whole die, so the SoC routes nothing across the block. The behaviour at the
ports is in the interface document. Each figure below names the run that
measured it, as listed in the table of runs.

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
cost_valid, cost_data, out_ready             clk   255 ps input       255 ps input
cost_ready, out_valid, out_data              clk   275 ps output      275 ps output
ahb_hsel, haddr, htrans, hwrite, hsize,      hclk  1.4 ns input       1.4 ns input
hwdata, hready, and hresetn
ahb_hreadyout, hresp, hrdata                 hclk  1.4 ns output      1.4 ns output
scan_en, and scan_in and scan_out of every   clk   100 ps             4 ns
chain but 11
scan_in[11], scan_out[11]                    hclk  100 ps             4 ns
rst_n                                        none  689.66 ps at most  689.66 ps at most
============================================ ===== ================== ==================

rst_n is asynchronous and has no hold check.

Clocks and crossings
--------------------

======= ====== ========== ====== ==================== ===================
Clock   Port   func       shift  Setup uncertainty    Hold uncertainty
======= ====== ========== ====== ==================== ===================
clk     clk    689.66 ps  10 ns  20 ps                8 ps
hclk    hclk   2857.2 ps  10 ns  80 ps                8 ps
======= ====== ========== ====== ==================== ===================

Cells and nets carry 5% OCV, and the SRAMs 10%. clk and hclk need no phase
relation. The domains meet only in four-phase handshakes: the command
request and acknowledge, the core's reset state, its busy flag and the held
kernel set each pass two flops of ``cva_sync``, and the command data is held
still in the fabric while the request is high. Every crossing path and
rst_n is bounded by ``set_max_delay 689.66 -ignore_clock_latency`` with the
hold check removed. The SoC keeps these exceptions as they stand in the
constraints.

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
scan_out[n]. Chains 0 to 10 hold the top's clk flops (at most 908 each, run
release-1.1), chain 11 its 208 hclk flops (run place-1), and chains
8k+12 to 8k+19 the eight chains of tile k (761 or 762 flops each, run
release-1.1).
SDFH has only an inverting output, so a chain inverts at every flop. No
chain mixes the two clocks or ends on a synchronizer's first stage.

In shift, scan_en is 1 and both clock pins run at 100 MHz from the tester,
which has 4 ns on each side. scan_en opens every clock gate and holds every
SRAM's chip and write enables off. In functional mode scan_en is 0 and every
scan_out is low. The scan shift simulation passed on every chain of both
levels (run release-1.1). No test patterns are delivered.

Power
-----

At the workload a tile draws 59.10 mW, and the block 244.1 mW (run
release-1.1): the four tiles with 236.4 mW, and the kernel SRAMs and the
top's own cells with 7.7 mW. That is 0.35 A a rail. Release 1.0 drew 70.73 mW
a tile and 291.4 mW in all. Of a tile's power, 35.4 mW is the specification's
fixed allowance for its 26 SRAMs; the rest follows the workload, and the
tile's own workload case has random bases, so on smooth disparity maps the
skipped kernel reads save less than there.
Only static drop was analysed.

The analysis assumes flip-chip bumps on a 50 um pitch for each rail, with
16 um pads over M9, in a checkerboard centred on the die: VDD on a 50 um
square grid from (13.692, 12.92) um, and VSS on the same grid shifted by
25 um in x and y. That makes 80 VDD and 63 VSS bumps, which
``signoff/cva_top.bumps.toml`` lists as feed points. The bumps are held at
the ideal supply, so the package's and SoC's drop comes on top.

The static drop per rail is split 1.0% inside a tile, from its M6 supply
pins, and 2.0% in the top, from the bumps.

========================= ================= ======================= =============
Drop                      Budget            Measured                Run
========================= ================= ======================= =============
inside a tile             1.0%              0.74% VDD, 0.60% VSS    release-1.1
top, from the bumps       2.0%              0.45% VDD, 0.28% VSS    release-1.1
top, at the tiles' pins   (in the 2.0%)     0.9 mV (0.13%) at most  grid-3
========================= ================= ======================= =============

A tile's worst cell therefore sees about 0.9% from the tile's and the
top's part together, and the top's worst cell, a clock buffer in the spine,
0.45%. The tile's own drop rose from 0.54% in release 1.0 although its power
fell; its worst point moved to a buffer of the SRAM clock branch, and the
cause was not traced further.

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
tile's router and straps and open in its abstract. The top routes its spine
and kernel buses over the tiles on them. The tile also keeps M6 out of a
0.6 um band along its port edge, where the top reaches the tile's M5 pins.
None of this is open to the SoC, because the block's own abstract closes
every layer up to M9.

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
arrival. The tile met its side of that budget at sign-off (run
release-1.1), and the flat timing of the top with its four tiles
(``make checks``, same run: setup +16.5 ps at SS, hold +6.3 ps at FF over all
paths) times the whole path. Its own slack at the pin is not recorded.

Hand-off set
------------

``make handoff`` builds both levels' views from the RTL, where they are not
already built, and gathers them in ``build/handoff``. ``BUILD=DIR`` takes
another build folder, and ``HANDOFF_RUN=NAME`` names the run in the
manifest (the build folder by default).

============================== ===================================================
File                           Contents
============================== ===================================================
LEVEL/LEVEL.gds                layout, with the SRAMs as empty cells
LEVEL/LEVEL.lef                abstract
LEVEL/LEVEL_slow.lib,          timing models at SS, TT and FF, each from its own
_typical.lib, _fast.lib        static timer run, from the func constraints
                               without the driving cells and with scan_en free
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

Both levels pass the deck at sign-off (run release-1.1). Sign-off runs it on
a draw of windows, a fifth of each die, so the rest was not checked.

Spare cells
-----------

Release 1.2 places spare cells at both levels for later metal-only fixes.
Each group holds INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1,
OAI21x1, AO22x1 and XOR2x1 (all RVT), one SDFHx1 scan flop, and a TIELOx1
that holds every input of the group low. The outputs are open, and the flop's
clock is tied low too. Instance names are ``spare_g<group>_<cell><index>``
and the tie net is ``spare_g<group>_low``. A fix reconnects the pins it needs
and leaves the rest tied. The spare flops are on no scan chain, and the scan
check passes over every ``spare_`` name. A fix that gives a spare flop a
function must therefore stitch it into a chain and rename it, or the check
will not see it.

Release 1.3 wires three spares of group 19 at the top into the ID read
(INVx2 ``spare_g19_inv0``, AND2x2 ``spare_g19_and24`` and OR2x2
``spare_g19_or25``) and frees no gate. The tables below count as a spare
every cell whose inputs are all on a tie-low net and whose outputs load
nothing, whatever its name, so the wired spares have left group 19. They are
written by ``make spare-tables`` (eco/spare_table.py) from the final DEF of
each level in the 1.3 copy: release 1.2's tile, unchanged, and the metal
stage's top. Group centres are in the level's own coordinates.

Masks
~~~~~

Release 1.3 changes only the masks of M1 to M4 and of the vias V1 to V3 at
the top. Its base layers, V4, M5 to M9 and the whole tile are release 1.2's.

cva_tile: 29 groups, 348 cells (29 AND2x2_ASAP7_75t_R, 29 AO22x1_ASAP7_75t_R, 29 AOI21x1_ASAP7_75t_R, 29 BUFx2_ASAP7_75t_R, 29 INVx2_ASAP7_75t_R, 29 NAND2x1_ASAP7_75t_R, 29 NOR2x1_ASAP7_75t_R, 29 OAI21x1_ASAP7_75t_R, 29 OR2x2_ASAP7_75t_R, 29 SDFHx1_ASAP7_75t_R, 29 TIELOx1_ASAP7_75t_R, 29 XOR2x1_ASAP7_75t_R).

====================== ================== =====
Tie cell               Centre (um)        Cells
====================== ================== =====
spare_g0_tie           11.3, 53.9         12
spare_g1_tie           32.7, 53.1         12
spare_g2_tie           53.2, 51.2         12
spare_g3_tie           75.3, 52.9         12
spare_g4_tie           94.6, 55.3         12
spare_g5_tie           117.8, 54.1        12
spare_g6_tie           138.5, 52.4        12
spare_g7_tie           157.0, 52.7        12
spare_g8_tie           180.8, 53.5        12
spare_g9_tie           200.6, 53.1        12
spare_g10_tie          221.7, 52.3        12
spare_g11_tie          11.9, 75.8         12
spare_g12_tie          32.3, 73.9         12
spare_g13_tie          53.7, 73.8         12
spare_g14_tie          95.0, 73.4         12
spare_g15_tie          117.0, 75.2        12
spare_g16_tie          137.3, 75.7        12
spare_g17_tie          159.3, 74.8        12
spare_g18_tie          179.4, 75.9        12
spare_g19_tie          200.9, 75.4        12
spare_g20_tie          221.8, 75.7        12
spare_g21_tie          8.9, 134.6         12
spare_g22_tie          32.3, 137.6        12
spare_g23_tie          52.3, 138.6        12
spare_g24_tie          71.6, 137.8        12
spare_g25_tie          155.4, 138.9       12
spare_g26_tie          180.0, 138.1       12
spare_g27_tie          199.3, 136.7       12
spare_g28_tie          220.8, 135.6       12
====================== ================== =====

cva_top: 26 groups, 309 cells (25 AND2x2_ASAP7_75t_R, 26 AO22x1_ASAP7_75t_R, 26 AOI21x1_ASAP7_75t_R, 26 BUFx2_ASAP7_75t_R, 25 INVx2_ASAP7_75t_R, 26 NAND2x1_ASAP7_75t_R, 26 NOR2x1_ASAP7_75t_R, 26 OAI21x1_ASAP7_75t_R, 25 OR2x2_ASAP7_75t_R, 26 SDFHx1_ASAP7_75t_R, 26 TIELOx1_ASAP7_75t_R, 26 XOR2x1_ASAP7_75t_R).

====================== ================== =====
Tie cell               Centre (um)        Cells
====================== ================== =====
spare_g0_tie           16.2, 171.9        12
spare_g1_tie           49.0, 171.9        12
spare_g2_tie           81.8, 171.9        12
spare_g3_tie           114.6, 171.9       12
spare_g4_tie           147.4, 171.9       12
spare_g5_tie           180.1, 171.9       12
spare_g6_tie           278.1, 171.8       12
spare_g7_tie           311.2, 172.0       12
spare_g8_tie           343.9, 172.0       12
spare_g9_tie           376.7, 171.9       12
spare_g10_tie          409.4, 171.7       12
spare_g11_tie          442.3, 171.9       12
spare_g12_tie          475.0, 171.9       12
spare_g13_tie          16.3, 204.7        12
spare_g14_tie          49.0, 204.7        12
spare_g15_tie          81.9, 204.7        12
spare_g16_tie          114.6, 204.7       12
spare_g17_tie          147.4, 204.7       12
spare_g18_tie          180.0, 204.8       12
spare_g19_tie          278.6, 204.5       9
spare_g20_tie          311.2, 204.7       12
spare_g21_tie          344.0, 204.7       12
spare_g22_tie          376.8, 204.7       12
spare_g23_tie          409.5, 204.7       12
spare_g24_tie          442.3, 204.7       12
spare_g25_tie          475.1, 204.7       12
====================== ================== =====
