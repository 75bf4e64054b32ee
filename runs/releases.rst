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
======= ============ ============= ========================================= ==================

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
``make rebuild-release RELEASE=1.3``, and likewise for 1.0 to 1.2). The target
checks the commit out as a git worktree under build/releases/1.3, with an
empty build folder of its own, and runs that commit's own make targets there:

======= ========================= ============================================
Release Targets                   Sums checked afterwards
======= ========================= ============================================
1.0     ``route views``           none committed
1.1     ``route views``           runs/release-1.1.sha256 (DEF, database)
1.2     ``round round-base``      runs/release-1.2.sha256 (DEF, database)
1.3     ``revision round-base``   runs/release-1.3.sha256 (DEF, database, GDS)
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

Release 1.3's final layouts are the start of release 2.0's drop-in check, so
``make signoff`` rebuilds them first and signs off only once they equal their
sums. CI does not rebuild any earlier release.
