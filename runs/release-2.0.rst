Release 2.0
===========

Run ``release-2.0``: ``make -j2 signoff SIGNOFF_ARGS=--release`` in a clean
clone of commit c0108b9 beside the locked limits, with an empty build
folder, then ``make handoff``. It took 128.6 minutes (18:34 to 20:43 UTC on
2026-12-21) and the hand-off one more, and everything passed: make's exit
status was 0 for both.

What the run did, in make's order:

* rebuilt release 1.3 from its commit 065734e in a worktree under
  build/releases/1.3 (its own ``make revision round-base``) and held its
  final DEF, database and GDS at both levels to runs/release-1.3.sha256;
  these are the start of the [frozen] tables and of the floorplan check's
  reference;
* synthesized release 2.0's RTL and laid out both levels at 625 ps to GDS,
  with the timing views of the tile written one corner a session;
* signed off ``signoff/cva_tile.toml -j 8 --release``, then
  ``signoff/cva_top.toml -j 12 --release``, whose ``levels`` check read the
  tile's report of this run;
* ran our own checks (scan shift, reset, flat timing, floorplan) and the
  cell-list check on the final netlists, held both routed levels to slack
  and router markers, and ran ``signoff lock`` at the clone's root.

Drop-in start
-------------

065734e's own targets checked release 1.1's routed databases and release
1.2's final layouts against the sums in that commit (the first three lines),
and then this commit's target checked 1.3's six files against
runs/release-1.3.sha256::

  cva_tile/9_eco.def: OK   cva_tile/9_eco.odb: OK   cva_top/9_eco.def: OK   cva_top/9_eco.odb: OK
  cva_tile/12_eco.def: OK  cva_tile/12_eco.odb: OK  cva_tile/views/cva_tile.gds: OK
  cva_top/12_eco.def: OK   cva_top/12_eco.odb: OK   cva_top/views/cva_top.gds: OK
  revision/build/cva_tile/12_eco.def: OK
  revision/build/cva_tile/12_eco.odb: OK
  revision/build/cva_tile/views/cva_tile.gds: OK
  revision/build/cva_top/13_revision.def: OK
  revision/build/cva_top/13_revision.odb: OK
  revision/build/cva_top/views/cva_top.gds: OK

The tile
--------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 518 s
  PASS  lvs          7 of 7 items passed, 694 s
  PASS  power        3 of 3 items passed, 888 s
  PASS  rtl          7 of 7 items passed, 1062 s
        note: not a full proof: 879 of 20979 compare points rest on 20000 random cycles (g_lane[0].u_lane.partial[0][10], ...)
  PASS  mutants      2 of 2 items passed, 1596 s
  PASS  ir           2 of 2 items passed, 1623 s
  PASS  drc          3 of 3 items passed, 1702 s
        note: the deck ran on 77 of the die's 384 windows; --seed draws others
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       13 of 13 items passed, 210 s
  PASS  record       15 of 15 items passed, 0 s
  figures: synth_cells=32428 die_area_um2=36280 core_area_um2=36154 cell_area_um2=5922.8
           wire_length_um=4.2821e+05 power_mw=61.5 period_ns=0.625 setup_slack_ns=0.056153
           hold_slack_ns=0.006419 timed_endpoints=37700 exceptions=2 excepted_endpoints=7108
  SIGNOFF PASS cva_tile: 31 passed; not applicable: antenna, rebuilt, levels

The tile draws 61.50 mW (goal 68.5 mW) with a drop of 0.82% (5.7 mV), a
clock skew of 29.2 ps and a port skew of 11.2 ps. Setup is +56.2 ps at SS
and hold +6.4 ps at FF. The three control mutants that survive (93, 95 and
102) are release 1.3's, each with its proof.

The top
-------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 418 s
  PASS  slack        36 of 36 items passed, 542 s
  PASS  power        4 of 4 items passed, 1052 s
        note: each cva_tile counts with the 61.5 mW of its own run
  PASS  mutants      2 of 2 items passed, 1322 s
  PASS  lvs          7 of 7 items passed, 1686 s
  PASS  ir           2 of 2 items passed, 1726 s
  PASS  drc          3 of 3 items passed, 3808 s
        note: the deck ran on 365 of the die's 1824 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       13 of 13 items passed, 534 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_cycles_per_pixel=13.523 synth_cells=28627 die_area_um2=1.7942e+05
           core_area_um2=1.7915e+05 cell_area_um2=6247.3 wire_length_um=4.6523e+05
           power_mw=254.31 period_ns=0.625 setup_slack_ns=0.031709 hold_slack_ns=0.006111
           timed_endpoints=49318 exceptions=14 excepted_endpoints=480 max_delays_ns=0.625
  SIGNOFF PASS cva_top: 32 passed; not applicable: antenna, rebuilt

The top draws 254.31 mW against its goal of 283.0 mW, with a drop of 0.52%
at the bumps. The mutants that survive are top 28 and 100, each with its
proof, and 26, which the pixel bus bench catches (the fault
onward_ready_ignored in the faults check). The record checks compared the
figures of both levels with runs/signoff.csv, written by run rc20 on the
same content; every figure above equals rc20's.

Our own checks and the lock
---------------------------

::

  check_floorplan cva_tile: PASS (0 failures)   reference: 641 pins, 0 moved, 639 signal pins in order on 1 edges
  check_floorplan cva_top: PASS (0 failures)    reference: 730 pins, 0 moved, 728 signal pins in order on 4 edges
  scan_shift: 8 of 8 chains pass                (tile, longest 781 flops)
  scan_shift: 44 of 44 chains pass              (top, longest 1007 flops)
  reset_sim: PASS, 267 output bits unknown at the start   (tile)
  reset_sim: PASS, 316 output bits unknown at the start   (top)
  corner mode    setup WNS   setup TNS  fails  hold WNS   hold TNS  fails  (ps)
  slow   func         31.7         0.0      0      20.4        0.0      0
  slow   shift       178.9         0.0      0      20.4        0.0      0
  fast   func        160.1         0.0      0       6.7        0.0      0
  fast   shift       401.8         0.0      0       6.7        0.0      0
  flat_timing: PASS
  check_cells: cva_tile: 37555 standard cells (5922.85 um2), of which 1043 hold buffers
               slvt_pct 26.07  hold_buffer_area_pct 1.52  unapproved_instances 0   PASS
  check_cells: cva_top: 34881 standard cells (6247.31 um2), of which 1512 hold buffers
               slvt_pct 5.05  hold_buffer_area_pct 2.03  unapproved_instances 0    PASS
  check_route cva_tile: slow setup 56.2, fast hold 6.3 ps, router markers 0
  check_route cva_top:  slow setup 31.7, fast hold 6.8 ps, router markers 0
  pass files: 0 of 8 locked files are missing or changed
  pass pending: 0 pending rows are not on the locked list
  LOCK PASS
  handoff: 24 files in build/handoff, manifest build/handoff/MANIFEST.txt

The manifest names commit c0108b9 with a clean tree, and the timing views
at a core clock of 625 ps. Each view of the tile is written in a session
that loads one corner only: the fast view gives res_valid a clock-to-output
of 209.8 ps at its smallest load, the typical 271.3 ps and the slow
379.0 ps, so the fast view carries no slow delay that would hide a hold miss
at the top.

Layouts and sums
----------------

The final DEF, database and GDS of both levels are byte for byte those of
run grade-2, which laid them out in another working tree from the same
layout inputs, and of CI's clean build of commit 95e9a3f (the DEFs were
compared there). Their sums are committed in runs/release-2.0.sha256, so
that ``make release-2.0`` rebuilds release 2.0 from c0108b9 and holds it to
them; run rebuild-2.0 is recorded in runs/releases.rst.

What the run did not do
-----------------------

Sign-off's drc runs the deck on a draw of windows (a fifth of each die),
and its lvs traces metal and vias to the cells' pins, since the kit has no
LVS deck. The SRAMs have typical-only views and no layout, so their timing,
power and drop are estimates. The whole-frame run at P = 1 and 3 (run
full-frame-3, 13.538 cycles a pixel) was made on the same RTL before the
release run and was not repeated in it.
