ECO of release 1.2: the rounding requantizer
============================================

Release 1.2 changes the requantizer from truncation to rounding half up, as
an ECO on release 1.1's routed tile and top. This record covers the ECO's
layout runs in the working tree, from the estimate to the layout that the
release signs off. The sign-off verdicts are in release-1.2.rst.

Estimate
--------

Before the first ECO run we listed the fan-in cones of the changed
registers (``eco/cone.py``) in both synthesized netlists. The cones of the 112
``low`` and 16 ``saturate`` registers run back to 396 register outputs: 368
accumulator bits, 23 bits of the saturation mask and 5 bits of the shift.

==================================== ========= ============================
Figure                               Estimate  ECO (frozen check, run eco-3)
==================================== ========= ============================
cells added at the tile, cones       2,075     2,075
cells removed at the tile            1,497 and 1,305
                                     their
                                     repair
                                     buffers
buffers of the timing ECO            not known 512
start cells resized                  a few     0
start cells moved                    0         0
spare cells, tile                    1% of     348 (29 groups of 12)
                                     cells
spare cells, top                     1% of     312 (26 groups of 12)
                                     cells
cells_added at the tile (all)                  2,935
nets_rerouted at the tile                      5,138
==================================== ========= ============================

The old cones held 1,497 cells in release 1.1's synthesis. The sweep
removed 1,305 from the routed tile: layout had already merged or resized
some of them, and their hold and repair buffers went with them.

Runs
----

eco-1
  The first cone stage placed each new cell at the mean of the pins it
  connects to and legalized. All 2,075 cells landed in a heap around the
  requantizer, global routing left 19,566 tracks of overflow near (139, 116)
  um, and detailed routing stood at 20,000 to 40,000 markers after three
  passes. It was stopped. The cone stage now spreads the new cells with the
  global placer among the locked start cells (density 0.7) before
  legalizing: overflow fell to 785 tracks, detailed routing ended with no
  marker, and the largest move in legalization was 19.2 um.

eco-2
  The timing ECO closed setup (slack -298.3 ps at SS on the cone's fresh
  wires, +19.1 ps after two rounds) but the frozen check found 23 start
  cells moved by one or two sites: the repair shifts cells to make room for
  its buffers. The start cells are now locked through the repair as well as
  the legalization, and sizes stay within the footprint.

eco-3
  The layout that the release rebuilds. In the flow, after the two rounds
  of the timing ECO:

  ============================ ========================= ======================
  Figure                       Release 1.1 (9_eco)       Release 1.2 (12_eco)
  ============================ ========================= ======================
  setup at SS                  +38.0 ps                  +15.1 ps
  hold at FF                   +6.0 ps                   +7.2 ps
  cells                        34,152                    35,753
  cell area                    5,439.4 um2               5,602.7 um2
  SLVT share                   16.8%                     18.1%
  router markers               0                         0
  ============================ ========================= ======================

  The worst path is now the requantizer's: the shift register
  ``u_seq.shift[0]`` through the new increment to ``u_requant.saturate[11]``.
  Before the first round the same cones missed by 298.3 ps: the new cells
  had synthesis's sizes and no buffers on nets that reach from the lanes to
  the requantizer. The first round added 512 buffers and resized 750 of the
  ECO's own cells, and left +2.1 ps once its wires were extracted; the
  second round ended at +15.1 ps with four Vt swaps.

The top's ECO added the spares along the spine and routed their tie nets
with no marker. Neither round of the timing ECO changed a cell there: the
top read setup +19.0 ps at SS and hold +6.3 ps at FF with the ECO tile's
views.

Worst paths at sign-off
-----------------------

From runs release-1.1 and rc-3 (tile) and rc-top (top), each with its own
extraction:

============== ====================================== =========================================
Check          Release 1.1                            Release 1.2
============== ====================================== =========================================
tile setup, SS +38.0 ps, lane product to accumulator  +15.2 ps, u_seq.shift[0] to
                                                      u_requant.saturate[11], the new increment
tile hold, FF  +5.7 ps, writer to a row-buffer SRAM's +6.8 ps, the same path
               write data
tile scan_out  not timed in func                      +46.3 ps to scan_out[6] with 350 ps outside
top setup, SS  +20.9 ps, u_tile2/pix_ready to the     +19.0 ps, the same path
               east fork's clock gate
top hold, FF   +6.3 ps, east stage to strip port 0    +6.3 ps, the same path
============== ====================================== =========================================

The requantizer's new cones are now the tile's worst setup paths: the round
bit is a 24-to-1 selection by the shift, and the increment and the extra
saturating case follow it in the same cycle. The plan expected no new
register, and none was needed: the timing ECO closed them at +15.1 ps in
the flow, the tile's setup margin.
