First placement
===============

Run ``place-1``: ``make place-tile views-tile place-top`` at commit eb6dbc1,
on the netlists of ``synth-1``, slow corner, ideal clocks, placement wire
estimates. The own checks of ``make checks`` then ran on the same databases.

============================== ====================== ======================
Figure                         cva_tile               cva_top
============================== ====================== ======================
WNS, TNS                       +31.5 ps, 0            +19.2 ps, 0
gather path                    +75.5 ps, 252.5 um     n/a
accumulator                    +31.5 ps, 17.9 um      n/a
outline                        259.2 x 172.8 um       529.224 x 410.4 um
utilization                    50.9%                  n/a
overflow estimate              711 tracks, 644 spots  1 track
scan chains                    8 x 761 flops          7 x 1,415 and 1 x 208
============================== ====================== ======================

The gather path reads::

  u_rowbuf.g_bank[7].g_macro[2].u_sram.u_macro/rd_out[56]   239.80  (218 ps, derated 10%)
  AO22x1 / OR3x2 / BUFx2 / AO22x1 / OR4x1 / BUFx2          325.37
  u_gather.operands[120] setup                              28.96
  slack                                                     75.53

so the macro select, pair select and slot rotation take 325 ps against the
plan's 275 ps for wire, selects and rotation, and the plan's 50 ps early
macro clock will leave about 25 ps.

Four things came out of this run.

The top's seven clk chains held 1,415 flops each, over the limit of about
1,000. The top now has 11 clk chains and one hclk chain (commit a82d7d4), and
the tiles' chains moved up to ports 12 to 43.

The tile's outline came from the plan's estimate of 9,500 um2 of cells. With
the real 4,546 um2 the tile was only half full. The nearest 3:2 outline at or
below 62% is 233.28 x 155.52 um (61%), and the macro rows fit it with 5.44 um
pin channels (commit 34d94b3).

The scan shift simulation found that none of the tile's eight chains shifted.
Synthesis ties the test enable of every clock gate it infers low, so 705 of
the tile's 731 gates stayed shut in shift. The scan stage now joins every
gate's SE pin to scan_en. The reset simulation found scan_out unknown after
reset, because the chains end on data registers without reset; the stitch
stage now gates each scan output with scan_en. With both changes (commit
909d3ac), all eight chains shift their 761 flops, and no control output of the
tile is unknown after reset:

============================== ============ ============
Own check, cva_tile            before       after
============================== ============ ============
scan shift, chains passing     0 of 8       8 of 8
reset, control bits unknown    7            0
============================== ============ ============

A later placement of the top read -48.2 ps on the crossing from the fabric's
held kernel address to the kernel SRAM's pins, bounded at one core period.
The held data now lands in core registers first (commit 0a9caeb), so the
crossing ends on a register next to the command logic.
