First synthesis
===============

Run ``synth-1``: ``make synth-tile synth-top check-cells eq-tile eq-top`` at
commit 26edf13, slow corner, approved cells only, the func constraints with
5% of margin beyond the sign-off derate.

============ ======= ========= ============== ======== =============== ===========
Level        Cells   Registers Std-cell area  SLVT     Estimated slack Equivalence
============ ======= ========= ============== ======== =============== ===========
cva_tile     30,368  6,088     4,546 um2      16.4%    +3 ps           proved
cva_top      25,056  10,113    4,204 um2      2.0%     -7 ps           proved
============ ======= ========= ============== ======== =============== ===========

The plan estimated about 68,000 cells a tile and 30,000 at the top, before
any RTL existed. The tile comes out at less than half of that, although every
unit of the plan is there: the 24 row-buffer and 2 kernel SRAMs, four lanes of
16 MACs, the gather, the base window, the requantizer, the result FIFO and the
sequencer. Nothing was padded or cut. The plan's sizes now follow these
counts, and the tile's outline is recomputed from its real cell area (see the
placement record). The whole block is about 146,500 cells, four tiles and
the top.

The top's -7 ps lies on the path from the tile's scan output through the
black box to the top's scan port, which synthesis times against a guessed
arrival; its own worst path, a soft-argmin division step, has +13 ps. The
tile's worst path is the INT8 product of a lane in one cycle, which meets
by 2 ps without the margin. It is the first path to watch after placement.
