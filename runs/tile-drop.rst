Tile drop in release 1.1
========================

The tile's static drop on VDD rose from 0.54% in release 1.0 to 0.74% in
release 1.1, although the tile's power at the workload fell from 70.7 to
59.1 mW. We traced it on the finished sign-off outputs of both releases: the
drop analysis (ir/VDD.voltage.csv), the power of each instance
(power/instances.tsv) and the special nets of each routed DEF. Nothing was
laid out again. Sign-off read::

  release 1.0  drop/VDD  pass 0.53557 % (at most 1), 3.75 mV at clkbuf_leaf_4_macro_clock4574 (59.292, 0.54)
  release 1.1  drop/VDD  pass 0.73757 % (at most 1), 5.16 mV at clkbuf_leaf_4_macro_clock4465 (117.612, 125.82)
  release 1.1  drop/VSS  pass 0.595 % (at most 1), 4.17 mV at clkbuf_leaf_6_macro_clock4465 (175.932, 0.27)

Cause
-----

The grid did not change. The VDD and VSS special nets of the two DEFs hold
the same wires and vias, and flow/cva_tile/pdn.tcl is the same in both
releases. The rise comes from where clock tree synthesis put one buffer of
the SRAM clock branch.

Between two macros the tile has channels of 3.35 um, and each row there has
a rail segment of that length on M1 and M2 (18 nm each). With the M5 straps
2.88 um apart on each net, only one VDD strap falls on the segments of four
of the seven channels, so each of their segments is fed by a single M2 to M5
via stack. In the channel between the two kernel macros this is the strap at
x = 115.92 um. The next VDD strap, at 118.80 um, runs over the halo of the
east macro, about 0.5 um past the end of the rails, and feeds nothing in the
channel.

In both releases the worst point is a BUFx16f leaf of the SRAM clock branch,
alone at the far end of such a segment. In release 1.0 it was the bottom row
of the channel between row-buffer macros bank 4/2 and bank 5/0, 0.97 um from
the via stack. In release 1.1 the branch was built again on a slightly
different placement of the SRAM clock gates. It now has seven leaves instead
of eight, and the leaf that sits in the kernel channel drives five clock
gates (both kernel macros, bank 1/2, bank 2/0 and bank 2/1) instead of
three. It grew from a BUFx12f at 29.4 uW to a BUFx16f at 43.5 uW, and it was
placed on the bottom row of the channel at y = 125.82 um, 1.69 um from the
via stack. The rail alone accounts for the rise, because the drop down to
the via stack fell with the tile's power:

================================== ================================ ================================
Figure                             Release 1.0                      Release 1.1
================================== ================================ ================================
worst drop on VDD                  0.54%, 3.75 mV                   0.74%, 5.16 mV
worst point                        (59.292, 0.54), channel between  (117.612, 125.82), channel
                                   bank 4/2 and bank 5/0            between the kernel macros
worst instance                     clkbuf_leaf_4_macro_clock4574    clkbuf_leaf_4_macro_clock4465
its cell, power, clock gates       BUFx16f_ASAP7_75t_SL, 35.6 uW, 4 BUFx16f_ASAP7_75t_SL, 43.5 uW, 5
load on its rail segment           35.7 uW                          43.6 uW (none there in 1.0)
cell power within 5 um             47.7 uW                          128.9 uW (57.9 uW in 1.0)
distance to the via stack          0.97 um, M5 strap at x = 58.32   1.69 um, M5 strap at x = 115.92
nearest M5 to M6 via               1.46 um (y = 2.00)               0.94 um (y = 124.88)
drop down to the via stack         2.39 mV                          2.14 mV
drop along the rail                1.36 mV                          3.02 mV
================================== ================================ ================================

The rail segment carries about 29 ohm/um (M1 and M2 in parallel), so the
buffer's 62 uA over 1.69 um gives the 3 mV on its own. In release 1.0 the
kernel channel held the BUFx12f leaf further up, on the rail at y = 136.08
um at the same x. That point read 3.65 mV then, the second worst in the
tile. Scaled to 43.5 uW it gives about 5.4 mV, close to what release 1.1
reads.

Within 5 um of the point, the rest of the added power is the clock root
clkbuf_0_clk (23.6 uW, moved into the channel from (97.7, 123.9) um) and
lane registers of g_lane[0] at about 2.5 uW each. These sit on other rail
segments with via stacks of their own and share only the M5 strap with the
worst point. No new cluster from release 1.1's RTL changes lies there. The
bank-mask enable registers of the row buffer (u_rowbuf.enable[19] to [22],
about 2 uW each) landed on release 1.0's worst rail instead. The load there
fell from 35.7 to 4.1 uW, and that rail now reads about 1.0 mV. The VSS
worst point of release 1.1 follows the same pattern, with leaf 6 of the
branch in the bottom channel between bank 6/2 and bank 7/0.

What-if
-------

We moved clkbuf_leaf_4_macro_clock4465 by 4.32 um down into the full row at
y = 121.5 um below the kernel macros, where the rails run across the tile
and have a via stack every 2.88 um. Everything else was left as in
sign-off's own drop analysis, with the same power. VDD then read 2.97 mV
(0.42%), with the buffer itself at 2.24 mV and the new worst point at
clkbuf_leaf_55_clk (137.16, 110.70).

Fix
---

The drop passes its 1.0% share, so nothing has to change for sign-off. A fix
does not need the grid to change. Keeping the strong leaves of the SRAM
clock branch out of the 3.35 um channels is enough, for example with a
placement blockage over the channels before clock tree synthesis, or by
moving this one buffer as above. A second via stack in each channel (an M5
strap offset that puts two straps of each net over every channel) would also
work, but it changes the grid. It would also take M2 to M4 tracks in
channels that already carry the macro pins.

The ECO of release 1.2 changes only the requantizer cones and adds spare
cells, and it keeps the clock tree and the grid, so the drop will stay at
about 0.74%. Its cells would change the drop only if it put switching cells
on the rail at y = 125.82 um between x = 114.97 and 118.31 um, and spare
cells draw only leakage. The requantizer's registers (u_requant.*) are
spread from x = 65 to 207 um and y = 76 to 149 um, with their centre at
(152, 131) um, about 35 um east of the worst point. The nearest,
u_requant.saturate_mask[13], is 12.1 um away, in the full rows below the
kernel macros. Their fan-in cones, as we traced them back to registers and
ports, have six cells within 5 um of the point (2.3 uW together) and none on
its rail segment.

Not checked
-----------

The what-if move overlaps placed cells. It was not legalized, routed or
timed, and its effect on the SRAM clock branch's lead over the registers is
unknown. Only static drop was analysed, and at the one workload of
sign-off's power run. We traced the VSS worst point no further than its
instance and position. The requantizer's cones are our own trace, not the
ECO's cell list, and the ECO's placement of new and spare cells was not
known yet.
