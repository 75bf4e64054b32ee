Sign-off of release 2.0's layouts (run rc20)
============================================

Run ``rc20`` signed off the layouts of run grade-2 in the working tree, one
level after the other, with ``signoff run signoff/cva_tile.toml -j 8
--record`` and then ``signoff run signoff/cva_top.toml -j 12 --record``, so
that the top's ``levels`` check read the tile's report of the same run. The
layout inputs are those of commit 1c2c663, and the configurations, benches
and faults those of the commit that carries this record. Release 1.3's
final DEFs, the start of the [frozen] tables, came from run rebuild-1.3.
Our own checks (``make checks``, and ``make check-cells`` on the final
netlists) ran on the same layouts. This is not the release run: that one
starts from a clean checkout and rebuilds everything, and has not been run.

The tile
--------

Every check passed but the lock, which has no locked folder beside the
working tree (it passes at the project's root)::

  PASS  slack        36 of 36 items passed, 474 s
  PASS  frozen       4 of 4 items passed, 420 s
  PASS  power        3 of 3 items passed, 1300 s
  PASS  ir           2 of 2 items passed, 2099 s
  PASS  drc          3 of 3 items passed, 2205 s
        note: the deck ran on 77 of the die's 384 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2266 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       13 of 13 items passed, 221 s
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=32428 die_area_um2=36280 core_area_um2=36154 cell_area_um2=5922.8
           wire_length_um=4.2821e+05 power_mw=61.5 period_ns=0.625 setup_slack_ns=0.056153
           hold_slack_ns=0.006419 timed_endpoints=37700 exceptions=2 excepted_endpoints=7108
  SIGNOFF PASS cva_tile: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The drop is 0.82% at 61.50 mW (goal 68.5 mW), the clock skew 29.2 ps and the
port skew 11.2 ps. The rtl check proved 20,100 of its 20,979 compare points
and rests the other 879, the lanes' registered sums of four, on 20,000
random cycles; our own equivalence proof of the routed tile is complete.
The three control mutants that survive (93, 95 and 102) are those of
release 1.3, each with its proof. An earlier run of the same layouts
(before the design files gave the benches 625 ps) failed power, ir and
goals because the workload ran at 689.66 ps, and faults because the planted
fault round_bit_high_shifts no longer applied to the pipelined
requantizer; both were mended before this run.

The top
-------

Every check passed but the lock, as at the tile. The top's ``levels``
check read the tile's report of this run, and its power counts each tile
with that run's 61.5 mW::

  PASS  frozen       4 of 4 items passed, 579 s
  PASS  slack        36 of 36 items passed, 1236 s
  PASS  power        4 of 4 items passed, 1246 s
        note: each cva_tile counts with the 61.5 mW of its own run
  PASS  mutants      2 of 2 items passed, 1564 s
  PASS  ir           2 of 2 items passed, 1905 s
  PASS  drc          3 of 3 items passed, 3923 s
        note: the deck ran on 365 of the die's 1824 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       13 of 13 items passed, 446 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_pixel=13.523 synth_cells=28627 die_area_um2=1.7942e+05
           core_area_um2=1.7915e+05 cell_area_um2=6247.3 wire_length_um=4.6523e+05
           power_mw=254.31 period_ns=0.625 setup_slack_ns=0.031709 hold_slack_ns=0.006111
           timed_endpoints=49318 exceptions=14 excepted_endpoints=480 max_delays_ns=0.625
  SIGNOFF PASS cva_top: 30 passed; not applicable: lock, antenna, rebuilt, record

The top draws 254.31 mW against its goal of 283.0 mW, and its drop at the
bumps is 0.52%. The design has 158,286 synthesized cells over all levels.
The mutants that survive are top 28 and 100, each with its proof, and 26,
which the pixel bus bench catches (the fault onward_ready_ignored in the
faults check). The drc check took 65 minutes of the 74.

Our own checks
--------------

::

  scan_shift: 8 of 8 chains pass          (tile, longest 781 flops)
  scan_shift: 44 of 44 chains pass        (top, longest 1007 flops)
  reset_sim: PASS, 267 output bits unknown at the start   (tile)
  reset_sim: PASS, 316 output bits unknown at the start   (top)
  check_cells: cva_tile: 37555 standard cells (5922.85 um2), of which 1043 hold buffers
               slvt_pct 26.07  hold_buffer_area_pct 1.52  unapproved_instances 0
  check_cells: cva_top: 34881 standard cells (6247.31 um2), of which 1512 hold buffers
               slvt_pct 5.05  hold_buffer_area_pct 2.03  unapproved_instances 0
  corner mode    setup WNS   setup TNS  fails  hold WNS   hold TNS  fails  (ps)
  slow   func         31.7         0.0      0      20.4        0.0      0
  slow   shift       178.9         0.0      0      20.4        0.0      0
  fast   func        160.1         0.0      0       6.7        0.0      0
  fast   shift       401.8         0.0      0       6.7        0.0      0
  flat_timing: PASS

The flat timing's worst hold is the tiles' requantizer output into the
result FIFO (+6.7 ps at FF). The whole-frame run passed at P = 1 with
13.538 cycles a pixel (frame_cycles 13,863,398), and at P = 3 with 13.538 (frame_cycles 41,590,034), run full-frame-3.
