Releases
========

A release is named by the commit that it was built from. It is rebuilt by
cloning the repository, checking out that commit and running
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
======= ============ ============= ========================================= ==================

Release 1.0's commit was checked out again while 1.1 was built: synthesis of
both levels gave netlists byte for byte equal to those of run release-1.0.
Its layout and sign-off were not run again. Release 1.1's layouts came out
byte for byte equal to those of run rc-1, built in the working tree from the
same content.
