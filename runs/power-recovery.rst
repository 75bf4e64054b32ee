Power recovery
==============

Release 1.0 signed off at 70.73 mW a tile on the tile's workload run
(``test=strip0``) and 291.4 mW for the block (run release-1.0). Of a tile's
70.73 mW, 35.4 mW is the fixed allowance of its 26 SRAMs, which no design
change moves, and 35.33 mW comes from the Liberty views. Release 1.1 takes
the Liberty part down by at least 15%, to 30.0 mW, at the same clock,
outline, ports and function.

Where the power was
-------------------

``make power-breakdown`` (scripts/power_breakdown.py) split sign-off's
instance power table of release-1.0 by group and unit. The groups of the
tile, in mW:

======================== ======== ============================================
Group                    1.0      What drives it
======================== ======== ============================================
row-buffer SRAMs         12.56    128.0 macro clock edges a pixel for gather
                                  reads, against a least of 49.7
kernel SRAMs             4.13     54.0 word reads a pixel, against 16.0
registers                7.61     lane products and accumulators clocked on
                                  every cycle; the weight copies, the pixel
                                  register and the requantizer's output stage
                                  clocked far more often than they carry data
clock tree               4.95
clock gates              1.51
other logic              4.58
of all these, leakage    3.40     3.35 of it in the SRAMs
======================== ======== ============================================

The least SRAM edges come from the case's own vectors: a pixel has 54
tokens, of which only 16 have a neighbour within 8 disparities in this
workload's random bases. A token needs the banks that hold slots v to v + 3
of its neighbour, not all eight, and a zero token needs no bank and no
kernel word.

Changes
-------

Each change is its own commit and was measured by sign-off's power check on
the routed tile. Run power-1 laid out the tile with the first five changes
(the pixel register still loading on valid alone) and ran the power check
alone; run power-2 laid it out again with the pixel register on the
handshake.

================================================ ================= ===== ===== =======
Change                                           Group (mW)        1.0   after run
================================================ ================= ===== ===== =======
gather clocks only banks v..v+3                  row-buffer SRAMs  12.56 7.01  power-1
no kernel read for a tap whose neighbour is zero kernel SRAMs      4.13  1.54  power-1
weights kept through a zero tap                  kernel registers  1.22  0.40  power-1
requantizer output stage loads at a finish       requantizer regs  0.45  0.12  power-1
kernel and control port registers load with      port registers    0.62  0.48  power-1
their strobes
pixel register loads on valid and ready          pixel register    0.47  0.015 power-2
================================================ ================= ===== ===== =======

The tile's power fell to 59.333 mW in power-1 and 59.196 mW in power-2.
Other logic fell from 4.58 to 3.68 mW with the weights held still, since the
multipliers' weight inputs stop toggling through zero taps. The clock tree
changed with each layout, between 4.07 and 4.55 mW, and was not changed on
purpose. After the changes the row buffer takes 54.4 macro edges a pixel
against the least of 54.2, and the kernel 17.9 against 16.0; the difference
is the two words read at each pixel's last tap whatever the next neighbour,
because the next row's descriptors are not filled yet when the last pixel of
a row ends.

At the top, the kernel store's output registers and the strip ports' kernel
registers load with the kernel valid, and the row count and shift with the
pass start (five sets of 64 flops at 0.11 mW each in release-1.0).

Layout runs
-----------

========== ============================================================ ===========================
Run        What changed                                                 Result
========== ============================================================ ===========================
power-1    the five RTL changes, both levels laid out                   tile 59.333 mW; the top's
                                                                        clock tree stage missed
                                                                        setup by 122.5 ps
power-2    pixel register on the handshake, tile and top laid out       tile 59.196 mW
margin-1   tile setup repair to a 15 ps margin                          tile setup +34.5 ps in the
                                                                        flow, against +6.1 in
                                                                        power-2
rc-1       the flow's extraction as sign-off's and the hold margins of  see the release record
           run hold-margin; top setup repair to a 10 ps margin
========== ============================================================ ===========================

Run power-1's top failed setup at its clock tree stage by 122.5 ps, on the
path from a tile's clock pin through its scan_out[7] to the top's scan_out
port. In functional mode scan_en holds every tile scan output at 0, but the
tile's timing views keep the arcs to scan_out for the shift mode, so the top
times them in both modes. In power-1 the last flop of the tile's chain 7
reached its output gate through two INVx1 cells that timing repair had put
on the flop's output to shield a functional load, which took the tile's
clock-to-scan_out arc from about 440 ps to 599 ps. Nothing in the tile's own
constraints times that branch in functional mode. Power-2 and rc-1 came out
at 444 to 533 ps on their eight chains, inside release 1.0's 489 to 550 ps,
and their tops meet the path. This stays a weakness: a layout can repeat it.

In power-2 the lane multiplier, the tile's worst path, ended at +6.1 ps in
the flow, against +12.6 ps in release-1.0. Setup repair had worked to a zero
margin. With a 15 ps margin (run margin-1) the tile ended at +34.5 ps with
SLVT at 16.9% of cells, and its cell area fell from 5,463 to 5,435 um2.

Not changed
-----------

The clock tree's structure and the threshold-voltage mix were left as they
were. The tree fell from 4.95 to 4.38 mW (release-1.1) as registers moved
behind clock gates, and most of the remaining register power is the lane
products and accumulators, which are clocked on every token. Holding them
through zero tokens needs a zero mask or a multiplexer in the accumulator
loop, which had 17 ps of slack in release 1.0, so it was not tried. SLVT rose
from 8.7% to 16.8% of the tile's cells with the 15 ps setup margin; their
extra leakage at TT is 0.03 mW.

Not checked
-----------

The bank mask and the kernel-read skip each have a planted fault that fails
the tile bench (tests/faults). A third fault, which drops the guard that
keeps the reads at a pixel's last tap, passed every run of the tile bench,
so no bench shows that the guard is needed; it only makes the tile read two
words a pixel more than the least. Mutants that enable more banks or read
more kernel words than needed change only power, and no port sequence shows
them.
