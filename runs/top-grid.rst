Top power grid at the bumps
===========================

Runs ``grid-1`` to ``grid-3``. Each feeds the top's drop analysis at its
bumps, which sign-off takes from signoff/cva_top.bumps.toml: a checkerboard
of 16 um pads, 50 um apart on each rail, 80 on VDD and 63 on VSS, each given
as feed points on the M9 straps of its rail under the pad. Each tile counts
with the 70.77 mW of its own sign-off run, on the tile views of the build at
commit ccd8f2e, which all three share.

============ =================================================================
Run          What was judged
============ =================================================================
``grid-1``   the routed top of the build at commit ccd8f2e (the figures of
             run ``route-1``), with the old grid
``grid-2``   ``make route-top views-top`` at commit e30f863, new grid, on the
             synthesized netlists of ccd8f2e
``grid-3``   the same at commit e9a513f, with the top synthesized again from
             its RTL there (the core link's longer reset status)
============ =================================================================

Sign-off ran with ``--only power,ir,grid``, and on ``grid-3`` with routing
and placement too.

Cause
-----

Until now the top was fed at its M8 pin shapes, and the flow's own analysis
put each tile's 171 mW at a single node with M8 and M9 at a fiftieth of their
sign-off resistance. Its 24% said little about the grid. Fed at the bumps and
with the workload's power, sign-off read on ``grid-1``::

  PASS  ir  drop/VDD  0.94214 % (at most 2), 6.59 mV at clkbuf_3_1_0_clk (261.846, 179.82)
            drop/VSS  0.84057 % (at most 2), 5.88 mV at clkbuf_0_clk (0.54, 175.77)

The M8 and M9 mesh carried the tiles well: the tiles' supply pins sat 1.2 to
1.9 mV down. The worst points were clock buffers in the spine. The spine's
M1 and M2 rails are 18 nm wide and were tapped by M5 straps only every
8.64 um. clkbuf_3_1_0_clk sits at the end of a rail beside a kernel macro,
8 um from the nearest tap, and clkbuf_0_clk at the west edge of the die. M7
lands on every one of the tiles' 16,960 M6 supply pins, in every run.

Fix
---

The spine's M5 straps now stand 4.32 um apart, so that no cell is more than
about 2 um from a tap. A pitch of 2.88 um was tried first: it read 0.70% on
VDD in the flow's analysis, but its via stacks on every rail took so many M2
to M4 tracks that the top's hold buffers rose to 6,911 (9.44% of cell area),
over the 7% limit. The M9 straps now follow the bumps: three straps of
2.0 um, 6 um apart, under every column of bumps, so that each pad lands on
three straps of its own rail. M8 stays at 1.6 um on a 10.8 um pitch. With
2.0 um M8 straps on 8.64 um and the new M9, but the old spine taps, the
flow's analysis still read 1.60%, because the spine's rails set the worst
point.

Results
-------

==================================== ================= ================= =================
Figure                               grid-1            grid-2            grid-3
==================================== ================= ================= =================
sign-off drop, VDD                   0.94%, 6.59 mV    0.38%, 2.63 mV    0.31%, 2.13 mV
sign-off drop, VSS                   0.84%, 5.88 mV    0.25%, 1.77 mV    0.26%, 1.80 mV
drop at the tiles' pins, VDD         1.2 to 1.4 mV     0.7 mV            0.7 mV
drop at the tiles' pins, VSS         1.7 to 1.9 mV     0.9 mV            0.9 mV
sign-off power                       291.6 mW          291.6 mW          291.9 mW
flow's drop, VDD, VSS                1.79%, 1.87%      0.99%, 0.98%      1.00%, 0.98%
setup SS, hold FF after the ECO      +38.4, +8.9 ps    +32.4, +8.0 ps    +20.1, +8.9 ps
hold buffers, share of cell area     3,848, 5.24%      3,329, 4.67%      3,220, 4.63%
global route over adjusted capacity  8 tracks          9 tracks          12 tracks
detailed route markers               0                 0                 0
==================================== ================= ================= =================

The power of ``grid-3`` in parts::

  power_mw 291.85   macro_power_mw 286.14   internal 3.99   switching 1.71   leakage 0.28

The macro part holds the four tiles at 70.77 mW each (283.07 mW) and the two
kernel macros at 3.06 mW together, their 1.4 mW each and 0.26 mW of their
Liberty power. The top's own cells draw 5.72 mW. The worst points of
``grid-3`` are a leaf clock buffer in the spine under the kernel macros' pin
channel on VDD (clkbuf_leaf_59_clk at 237.3, 179.8) and a cell at the north
edge of that channel on VSS (239.6, 208.2). Sign-off's routing check found
no open, short or rule violation, and placement passed.

The flow's own analysis (``make route-top`` does not run it; the target is
build/cva_top/reports/9_eco_ir.rpt) reads higher than sign-off, because it
toggles every net of the top at a fifth of the cycles (activity 0.2), about
50 mW in the spine against the workload's 5.7 mW.

Not checked here: drc, lvs, antenna, timing in sign-off and the flat timing
of both levels on ``grid-3``. The tile was not rebuilt. A sign-off of the
``grid-2`` layout in the tree at commit e9a513f failed power and ir, because
the bench there expects the longer reset status that its netlist predates;
``grid-3`` was built for that reason.
