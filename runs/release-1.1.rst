Release 1.1
===========

Run ``release-1.1``: ``make -j2 signoff SIGNOFF_ARGS=--release`` in a clean
clone of commit 404e9d8 beside the locked limits, with an empty build
folder. It synthesized both levels, laid them out to GDS with their views,
ran the whole sign-off of the tile and then of the top with the release bars,
and then our own checks. With ``-j2`` the top's layout ran beside the tile's
sign-off. It took 90 minutes. Both levels passed::

  SIGNOFF PASS cva_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cva_top: 31 passed; not applicable: frozen, antenna, rebuilt

The clone had the locked limits beside it, so the lock check ran and passed
at both levels. Both layouts are byte for byte those of run rc-1 (the same
DEF at each level), whose sign-off wrote runs/signoff.csv by ``--record``.
The top's figures in the release commit were typed from rc-1's finished
checks and its layout while its DRC still ran; the record that rc-1 then
wrote differs only by 0.16 ps of setup, 0.01 ps of hold and 142 of 44,974
timed ends, and was committed after the release commit.

Sign-off report, cva_tile
-------------------------

::

  setup/func/SS   pass 0.038023 ns, g_lane[2].u_lane.product[10][4] to g_lane[2].u_lane.back[2][10]
  hold/func/FF    pass 0.005687 ns, u_writer.pair_low[162] to u_rowbuf.g_bank[5].g_macro[2] wd_in[2]
  port_skew/func/SS/clk pass 0.012836 ns (at most 0.034483)
  total           pass 59.1 mW on the run test=strip0, mode func, corner TT
  power_mw        pass 59.096 (at most 65.4)
  drop/VDD        pass 0.73757 % (at most 1), 5.16 mV
  drop/VSS        pass 0.595 % (at most 1), 4.17 mV
  deck            pass ran 258 rules
  note the deck ran on 77 of the die's 384 windows; --seed draws others
  all             pass 100 % (at least 85), 30 of 30 caught
  control         pass 85 % (at least 70), 17 of 20 caught
  faults          2 of 2 planted faults caught by the bench
  record          pass 14 of 14 items
  die_area_um2    pass 36280 (at least 36270, at most 36290)

Sign-off report, cva_top
------------------------

::

  setup/func/SS   pass 0.020865 ns, u_tile2/pix_ready to u_east_fork.u_a_gate.u_icg/ENA
  hold/func/FF    pass 0.00629 ns, u_east_stage.skid_data[64] to u_strip_port0.busy_out/SI
  port_skew/func/SS/clk pass 0.0097359 ns (at most 0.034483)
  total           pass 244.1 mW on the run test=workload, mode func, corner TT
  power_mw        pass 244.12 (at most 270)
  drop/VDD        pass 0.45186 % (at most 2), 3.16 mV at clkbuf_8_5_0_clk
  drop/VSS        pass 0.28114 % (at most 2), 1.97 mV at clkbuf_leaf_72_clk
  deck            pass ran 258 rules
  note the deck ran on 365 of the die's 1824 windows; --seed draws others
  all             pass 96.667 % (at least 85), 29 of 30 caught
  control         pass 95 % (at least 70), 19 of 20 caught
  cva_tile        pass build/signoff/cva_tile/report.json says PASS
  bench_cycles_per_pixel pass 13.522 (at most 15.73)
  faults          5 of 5 planted faults caught by the bench
  record          pass 14 of 14 items (setup 0.020865 recorded as 0.0207,
                  timed ends 44974 recorded as 44832)

The top's power holds the four tiles at the tile run's 59.10 mW (236.4 mW),
the two kernel SRAMs with their 2.8 mW allowance, and 4.94 mW of Liberty
power of the top's own cells and the kernel SRAMs.

Power before and after
----------------------

Sign-off's power of the tile by group (scripts/power_breakdown.py on the
sign-off runs of release-1.0 and release-1.1), in mW:

======================== ======= ======= =======
Group                    1.0     1.1     change
======================== ======= ======= =======
fixed SRAM allowance     35.400  35.400  0
row-buffer SRAMs         12.555  7.015   -5.540
kernel SRAMs             4.134   1.541   -2.593
registers                7.608   5.759   -1.849
clock tree               4.946   4.379   -0.567
clock gates              1.512   1.273   -0.239
other logic              4.575   3.729   -0.846
total                    70.730  59.096  -11.634
of it from Liberty       35.330  23.696  -11.634 (-32.9%)
leakage, in the above    3.400   3.430   +0.030
======================== ======= ======= =======

The row buffer's macros take 54.4 clock edges a pixel against 132.6 in 1.0,
and the kernel's 17.9 against 54.1; the least that the data flow needs is
54.2 and 16.0. At the top the block falls from 291.4 to 244.1 mW: 4 x 11.63
mW in the tiles and 0.75 mW in the top's own cells and kernel SRAMs. The
tile's full breakdown by unit and register group, and the flow's own
estimate of this layout at placement and after routing, are in
runs/power-breakdown-1.1.rst.

The two paths of review row G3
------------------------------

========================================== ======================= ======================
Path                                       1.0                     1.1
========================================== ======================= ======================
tile setup, worst path at SS               +16.0 ps, the lane      +38.0 ps, an
                                           multiplier              accumulator; the lane
                                                                   multiplier has more
tile hold, worst path at FF, writer to a   +4.2 ps                 +5.7 ps
row-buffer SRAM's write data
SRAM clock branch lead at SS and FF, flow  47.3 and 19.1 ps        41.5 and 12.9 ps
========================================== ======================= ======================

Neither path got worse. The macro clock branch leads the registers by less
than in 1.0 and the plan's 50 and 27 ps, and hold repair covers the rest.

Our own checks
--------------

Run by the same make, on the final netlists and parasitics:

================================== ===============================================
Check                              Result
================================== ===============================================
scan shift                         8 of 8 tile chains (at most 762 flops) and 44
                                   of 44 top chains (at most 908 flops) pass
four-state reset                   tile and top pass; no control output unknown
flat timing, SS and FF, both modes setup +16.5 ps (SS func), hold +6.3 ps (FF)
clock spread, flat, clk            138.5 ps at SS (388.3 to 526.8), 82.0 ps at FF
floorplan and scan targets         tile and top pass
router markers and flow slack      0 markers; tile +38.0 / +6.0 ps, top +20.7 /
                                   +6.3 ps (setup SS / hold FF)
cell list, SLVT, hold buffers      no unapproved master; SLVT 16.8% (tile) and
                                   2.7% (top); hold buffers 1.85% and 2.50%
================================== ===============================================

After the run, ``make handoff HANDOFF_RUN=release-1.1`` in the same clone
gathered the hand-off set: 24 files and the manifest, which names commit
404e9d8 with a clean tree.

Not run on this commit: the long bench, whose run full-frame-2 used the same
RTL (commit 64cc2fd, unchanged up to 404e9d8).
