Releases
========

A release is named by the commit that it was built from. It was signed off
by cloning the repository, checking out that commit and running
``make signoff SIGNOFF_ARGS=--release`` with an empty build folder; the
release record gives the figures of the run that signed it off.

======= ============ ============= ========================================= ==================
Release Commit       Run           Verdicts                                  Record
======= ============ ============= ========================================= ==================
1.0     d6a1aa5ecde1 release-1.0   SIGNOFF PASS cva_tile (28 passed) and     release-1.0.rst
                                   cva_top (30 passed); own checks pass
1.1     404e9d8ca533 release-1.1   SIGNOFF PASS cva_tile (30 passed) and     release-1.1.rst
                                   cva_top (31 passed), lock included; own
                                   checks pass
1.2     612f1bf63bd1 release-1.2   SIGNOFF PASS cva_tile_round (30 passed)  release-1.2.rst
                                   and cva_top_round (31 passed); lock
                                   passes at the root; own checks pass
1.3     065734eeb4d8 release-1.3   SIGNOFF PASS cva_tile_round (30 passed)  release-1.3.rst
                                   and cva_top_revision (31 passed),
                                   from the 1.3 copy; lock passes at the
                                   root; own checks and copy check pass
2.0     c0108b9e26e6 release-2.0   SIGNOFF PASS cva_tile (31 passed) and     release-2.0.rst
                                   cva_top (32 passed), lock included; own
                                   checks pass; 1.6 GHz grade
2.1     538c1d1e049b release-2.1   SIGNOFF PASS cva_tile (31 passed) and     release-2.1.rst
                                   cva_top (32 passed), lock included; own
                                   checks pass; 2.0 with corrected top
======= ============ ============= ========================================= ==================

Release 2.0 is the 1.6 GHz grade (625 ps at SS), a drop-in for release 1.3
laid out anew on all layers from RTL. Its release run rebuilt release 1.3
from 065734e and held its layouts to runs/release-1.3.sha256 as the drop-in
start, laid out 2.0 from RTL and signed off cva_tile and cva_top with the
release bars and the lock (runs/release-2.0.rst). Release 2.0 replaces
release 1.3 for every later use.

Release 2.1 is release 2.0 with the top's constraints and sign-off
configuration corrected (hclk at 2857.14 ps, scan_en timed in the shift
mode, the soft-argmin proved register by register). Its RTL and tile are
2.0's, and its top is laid out again from synthesis (runs/scan-en.rst). Its
release run did as 2.0's did (runs/release-2.1.rst). Release 2.1 replaces
releases 1.3 and 2.0 for every later use.

Release 1.0's commit was checked out again while 1.1 was built: synthesis of
both levels gave netlists byte for byte equal to those of run release-1.0.
Its layout and sign-off were not run again. Release 1.1's layouts came out
byte for byte equal to those of run rc-1, built in the working tree from the
same content.

Release 1.2 is an ECO on release 1.1: its run rebuilt release 1.1's routed
databases from the same flow and checked them against the sums of run
release-1.1 (eco/round/release-1.1.sha256) before applying the ECO. Its
sign-off covers the ECO's configurations, signoff/cva_tile_round.toml and
signoff/cva_top_round.toml; release 1.1's own configurations were not run
again.

Release 1.3 is a metal-only ECO on release 1.2's routed top: its run rebuilt
release 1.1's databases and release 1.2's ECO, checked 1.2's final DEF,
database and GDS at both levels against eco/revision/release-1.2.sha256, and
only then ran the metal stage. Its sign-off covers cva_tile_round.toml again,
from the 1.3 copy on 1.2's unchanged tile, and cva_top_revision.toml. Release
1.2's sign-off (``make signoff-1.2``) and release 1.1's (``make
signoff-1.1``) were not run again. Release 1.3 replaces release 1.2 for every
later use.

Rebuilding a release
--------------------

Each release is rebuilt from its own commit with ``make release-1.3`` (or
``make rebuild-release RELEASE=1.3``, and likewise for 1.0 to 1.2, 2.0 and 2.1). The target
checks the commit out as a git worktree under build/releases/1.3, with an
empty build folder of its own, and runs that commit's own make targets there:

======= ========================= ============================================
Release Targets                   Sums checked afterwards
======= ========================= ============================================
1.0     ``route views``           none committed
1.1     ``route views``           runs/release-1.1.sha256 (DEF, database)
1.2     ``round round-base``      runs/release-1.2.sha256 (DEF, database)
1.3     ``revision round-base``   runs/release-1.3.sha256 (DEF, database, GDS)
2.0     ``route-tile views-tile   runs/release-2.0.sha256 (DEF, database, GDS)
        route-top views-top``
2.1     ``route-tile views-tile   runs/release-2.1.sha256 (DEF, database, GDS)
        route-top views-top``
======= ========================= ============================================

For release 1.3 this is what its ``make revision`` did: release 1.1's
layouts, release 1.2's ECO, 1.2's final layouts checked against the sums in
its commit, the metal stage of the top and the GDS of both levels. A sum that
differs fails make. The GDS merge of releases 1.0 to 1.2 wrote time stamps,
so their GDS files have no sums.

The sums of release 1.3 were taken from the build of run release-1.3. Run
rebuild-1.3 (``make release-1.3`` in a working tree of the main branch, at
nice 10 beside other work, 24 minutes) reproduced all six byte for byte:

================================================ ======
File in build/releases/1.3/build                 Sum
================================================ ======
revision/build/cva_tile/12_eco.def               OK
revision/build/cva_tile/12_eco.odb               OK
revision/build/cva_tile/views/cva_tile.gds       OK
revision/build/cva_top/13_revision.def           OK
revision/build/cva_top/13_revision.odb           OK
revision/build/cva_top/views/cva_top.gds         OK
================================================ ======

On the way, 065734e's own targets found release 1.1's routed databases equal
to their sums and release 1.2's final layouts equal to theirs. Run again in
the same tree with one sum of the top's DEF changed, the target failed with
``13_revision.def: FAILED`` and make's exit status 2. In that second run
065734e's own rules found release 1.2's GDS files out of date and redid them
and every stage after them (9 minutes), and the other five files matched
again.

A rebuild runs no ``signoff lock``. The lock now holds release 2.0's benches,
whose top bench expects ID 0x43564132, while the top bench at the root of
releases 1.0 to 1.3 expects 0x43564131 (release 1.3 changed it only in its
build copy), so the lock judges the current root and not an earlier commit.
For the same reason a rebuild does not run the release's own ``make
signoff``, which ends with the lock.

The sums of release 2.0 were taken from the build of run release-2.0. Run
rebuild-2.0 (``make release-2.0`` in a working tree of the main branch,
15 minutes, on an otherwise idle machine) laid c0108b9 out again with that
commit's own ``route-tile views-tile route-top views-top`` and reproduced all
six byte for byte::

  cva_tile/9_eco.def: OK   cva_tile/9_eco.odb: OK   cva_tile/views/cva_tile.gds: OK
  cva_top/9_eco.def: OK    cva_top/9_eco.odb: OK    cva_top/views/cva_top.gds: OK

Run again in the same tree with the first sum of the tile's DEF changed, the
target failed with ``cva_tile/9_eco.def: FAILED`` and make's exit status 2,
the other five matching. A rebuild of 2.0 lays out its levels only; its
sign-off is ``make signoff`` in that commit, which also rebuilds 1.3.

Release 1.3's final layouts are the start of release 2.0's drop-in check, so
``make signoff`` rebuilds them first and signs off only once they equal their
sums. CI does not rebuild any earlier release.

Figures of releases 1.0 to 1.3
------------------------------

The README gives the current release beside the one before it, and the
figures of the earlier releases are kept here. Each column comes from its
release run: 1.3 from release-1.3 (065734e), 1.2 from release-1.2 (612f1bf),
1.1 from release-1.1 (404e9d8) and 1.0 from release-1.0 (d6a1aa5), unless a
cell names another run. Where a cell gives a number without its unit, the
unit is that of the 1.3 column.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - Target
     - Specification
     - 1.3
     - 1.2
     - 1.1
     - 1.0
   * - ID
     - (1.3) 0x43564132 "CVA2"
     - 0x43564132 "CVA2"
     - 0x43564131 "CVA1"
     - 0x43564131
     - 0x43564131
   * - Requantizer
     - (1.2) rounds half up
     - rounds half up
     - rounds half up
     - truncates
     - truncates
   * - Power at the workload
     - tile at most 65.4 mW, top at most 270 mW (goals of 1.1)
     - tile 59.80 mW, top 246.9 mW
     - tile 59.80, top 246.9 mW
     - tile 59.10, top 244.1 mW
     - tile 70.73, top 291.4 mW
   * - Core clock, setup at SS
     - 1.45 GHz, 20 ps uncertainty, 5% OCV
     - tile +15.2 ps; top +19.0 ps; flat +14.7 ps
     - tile +15.2; top +19.0; flat +14.7 ps
     - tile +38.0; top +20.9; flat +16.5 ps
     - tile +16.0; top +18.3; flat +12.6 ps
   * - Hold at SS and FF
     - met, 8 ps uncertainty; +5 ps at FF (goal of 1.1)
     - tile +6.8 ps; top +6.3 ps; flat +6.3 ps
     - tile +6.8; top +6.3; flat +6.3 ps
     - tile +5.7; top +6.3; flat +6.3 ps
     - tile +4.2; top +2.2; flat +2.6 ps
   * - Fabric clock and scan shift
     - 350 MHz; 100 MHz
     - met in both modes at SS and FF; the changed hclk paths keep over 640 ps of setup
     - met
     - met
     - met
   * - Scan chain ends in func
     - (1.2) timed at the core clock at both levels
     - as 1.2
     - tile chain ends held to 350 ps outside the tile
     - timed at the top only
     - timed at the top only
   * - Cell list
     - no unapproved master in any netlist
     - none in either final netlist
     - none, spares and ECO cells included
     - none
     - none
   * - SLVT share
     - at most 32% at each level
     - tile 18.0%, top 2.7%
     - tile 18.0%, top 2.7%
     - tile 16.8%, top 2.7%
     - tile 8.7%, top 2.3%
   * - Hold buffers
     - under 7% of cell area at each level
     - tile 1.80%, top 2.48%
     - tile 1.80%, top 2.48%
     - tile 1.85%, top 2.50%
     - tile 1.92%, top 1.56%
   * - Throughput
     - at most 15.73 cycles a pixel
     - 13.522 on the workload case
     - 13.522; 13.538 over a whole frame at P = 1 and 3 on the patched RTL
     - 13.522; 13.538 (full-frame-2)
     - 13.52; 13.538 (full-frame-1)
   * - Tile outline
     - 3:2 at 62% starting utilization
     - 1.2's tile, unchanged
     - 233.28 x 155.52 um, 64.1% after the ECO
     - the same, 63.7%
     - the same, 64.1%
   * - Tile routing
     - M1 to M6, one M6 track in three kept free
     - 1.2's
     - met, no router marker
     - met
     - met
   * - Top
     - mirrored 2x2 around a spine, channel at most 12 um, signals to M7
     - 477.384 x 375.84 um die, 10.824 um channel; no router marker
     - the same
     - the same
     - the same
   * - Static drop
     - 1.0% in the tile, 2.0% at the top
     - tile 0.75%; top 0.45% at the bumps
     - tile 0.75%; top 0.45%
     - tile 0.74%; top 0.45%
     - tile 0.54%; top 0.51%
   * - Scan
     - full scan, chains of about 1,000 flops at most
     - 8 and 44 chains of at most 908 flops, all shift
     - 44 chains of at most 908 flops, all shift; spare flops off the chains
     - 44 chains of at most 908
     - 44 chains of at most 909
   * - ECO
     - (1.2) start cells kept, except what the patch removes; (1.3) metal only, V4 and M5 up unchanged
     - top: no cell added, removed, moved or resized; 7 nets rerouted, on M1 to M4 and V1 to V3; 3 spares wired in
     - tile: 2,935 cells added, 1,305 removed, none moved or resized; top: 312 spares added
     - n/a
     - n/a
   * - Sign-off
     - SIGNOFF PASS at each level in one clean run
     - SIGNOFF PASS at both levels from the 1.3 copy (tile 30, top 31 passed), with the lock checked at the root
     - SIGNOFF PASS at both levels under the ECO's configurations, with the lock checked at the root
     - SIGNOFF PASS at both levels, with the lock check
     - SIGNOFF PASS at both levels
