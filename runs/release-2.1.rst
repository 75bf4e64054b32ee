Release 2.1
===========

Run ``release-2.1``: ``make -j2 signoff SIGNOFF_ARGS=--release`` in a clean
clone of commit 538c1d1 beside the locked limits, with an empty build
folder, then ``make handoff HANDOFF_RUN=release-2.1``. The sign-off target
took 46.3 minutes (07:37 to 08:23 UTC on 2026-12-22) and the hand-off half a
minute, and make's exit status was 0 for both.

As for release 2.0, the run rebuilt release 1.3 from 065734e and held its
six files to runs/release-1.3.sha256 (all OK), synthesized and laid out both
levels from RTL to GDS, signed off ``signoff/cva_tile.toml -j 8 --release``
and then ``signoff/cva_top.toml -j 12 --release``, ran our own checks and
the cell-list check on the final netlists, held both routed levels to slack
and router markers, and ran ``signoff lock`` at the clone's root.

The tile
--------

The tile's layouts are release 2.0's byte for byte, and so are its figures::

  PASS  frozen       4 of 4 items passed, 124 s
  PASS  rtl          7 of 7 items passed, 582 s
        note: not a full proof: 879 of 20979 compare points rest on 20000 random cycles (g_lane[0].u_lane.partial[0][10], ...)
  PASS  drc          3 of 3 items passed, 586 s
        note: the deck ran on 77 of the die's 384 windows; --seed draws others
  PASS  faults       13 of 13 items passed, 85 s
  PASS  record       15 of 15 items passed, 0 s
  figures: synth_cells=32428 die_area_um2=36280 core_area_um2=36154 cell_area_um2=5922.8
           wire_length_um=4.2821e+05 power_mw=61.5 period_ns=0.625 setup_slack_ns=0.056153
           hold_slack_ns=0.006419 timed_endpoints=37700 exceptions=2 excepted_endpoints=7108
  SIGNOFF PASS cva_tile: 31 passed; not applicable: antenna, rebuilt, levels

The top
-------

::

  PASS  frozen       4 of 4 items passed, 180 s
  PASS  slack        36 of 36 items passed, 222 s
  PASS  rtl          6 of 6 items passed, 337 s
  PASS  power        4 of 4 items passed, 455 s
  PASS  constrained  19 of 19 items passed, 466 s
  PASS  ir           2 of 2 items passed, 699 s
  PASS  mutants      2 of 2 items passed, 814 s
  PASS  drc          3 of 3 items passed, 1299 s
        note: the deck ran on 365 of the die's 1824 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       13 of 13 items passed, 197 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_cycles_per_pixel=13.523 synth_cells=28627 die_area_um2=1.7942e+05
           core_area_um2=1.7915e+05 cell_area_um2=6270.2 wire_length_um=4.6725e+05
           power_mw=254.37 period_ns=0.625 setup_slack_ns=0.02452 hold_slack_ns=0.006148
           timed_endpoints=60774 exceptions=13 excepted_endpoints=11980 max_delays_ns=0.625
  SIGNOFF PASS cva_top: 32 passed; not applicable: antenna, rebuilt

The top's rtl check proves every point, the soft-argmin's included, with
only its divider valid chain listed under [[retimed]]. The record check
compared the figures with those that run rc21 wrote, and every one is
equal. The top draws 254.37 mW against its goal of 283.0 mW, with a drop of
0.77% at the bumps. The surviving mutants are those of release 2.0.

Our own checks and the lock
---------------------------

::

  check_floorplan cva_tile: PASS (0 failures)   reference: 641 pins, 0 moved, 639 signal pins in order on 1 edges
  check_floorplan cva_top: PASS (0 failures)    reference: 730 pins, 0 moved, 728 signal pins in order on 4 edges
  scan_shift: 8 of 8 chains pass
  scan_shift: 44 of 44 chains pass
  reset_sim: PASS, 267 output bits unknown at the start   (tile)
  reset_sim: PASS, 316 output bits unknown at the start   (top)
  corner mode    setup WNS   setup TNS  fails  hold WNS   hold TNS  fails  (ps)
  slow   func         20.8         0.0      0      26.3        0.0      0
  slow   shift       175.6         0.0      0      26.3        0.0      0
  fast   func        153.1         0.0      0       6.2        0.0      0
  fast   shift       390.4         0.0      0       6.2        0.0      0
  slow   shift  u_tile0    4382.2    4500
  slow   shift  u_tile1    4308.5    4500
  slow   shift  u_tile2    4411.1    4500
  slow   shift  u_tile3    4402.3    4500
  slow   shift  worst setup slack from scan_en 1154.7 ps
  fast   shift  worst hold slack from scan_en 9.5 ps
  flat_timing: PASS
  check_cells: cva_tile: 37555 standard cells (5922.85 um2), of which 1043 hold buffers
               slvt_pct 26.07  hold_buffer_area_pct 1.52  unapproved_instances 0   PASS
  check_cells: cva_top: 35060 standard cells (6270.17 um2), of which 1870 hold buffers
               slvt_pct 6.43  hold_buffer_area_pct 2.49  unapproved_instances 0    PASS
  check_route cva_tile: slow setup 56.2, fast hold 6.3 ps, router markers 0
  check_route cva_top:  slow setup 24.5, fast hold 6.2 ps, router markers 0
  pass files: 0 of 9 locked files are missing or changed
  LOCK PASS
  handoff: 24 files in build/handoff, manifest build/handoff/MANIFEST.txt

The manifest names commit 538c1d1 with a clean tree and run release-2.1.
The tile's fast view equals that of the working tree's build byte for byte;
its views are written one corner a session, as release 2.0's were.

Layouts and sums
----------------

The final DEF, database and GDS of both levels equal those of run scan-en-2
in the working tree and of CI's clean build of commit 66b557d, and the
tile's equal release 2.0's. Their sums are in runs/release-2.1.sha256, so
that ``make release-2.1`` rebuilds release 2.1 from 538c1d1 and holds it to
them.

What the run did not do
-----------------------

Sign-off's drc runs the deck on a draw of windows (a fifth of each die), and
its lvs traces metal and vias to the cells' pins, since the kit has no LVS
deck. The SRAMs have typical-only views and no layout, so their timing,
power and drop are estimates. The whole-frame run (run full-frame-3, 13.538
cycles a pixel) was made on the same RTL for release 2.0 and was not
repeated.
