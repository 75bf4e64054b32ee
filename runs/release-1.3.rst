Release 1.3
===========

Run ``release-1.3``: ``make -j2 signoff SIGNOFF_ARGS=--release`` in a clean
clone of commit 065734e beside the locked limits, with an empty build
folder, then ``make handoff``. The run synthesized release 1.1's RTL and laid
out both of its levels, checked them against eco/round/release-1.1.sha256,
laid release 1.2's copy in build/round and ran its ECO at both levels,
checked 1.2's final DEF, database and GDS at both levels against
eco/revision/release-1.2.sha256, laid the 1.3 copy in build/revision and ran
the metal stage, then signed off cva_tile_round and cva_top_revision from
that copy's root with the release bars. Our own checks ran on the 1.3
netlists, the final top netlist was proved equal to the patched RTL, the
copy check compared the copy's locked files with the root's, and ``signoff
lock`` ran at the root. It took 106 minutes (09:42 to 11:28 UTC), and
everything passed::

  cva_tile/9_eco.def: OK   cva_tile/9_eco.odb: OK   cva_top/9_eco.def: OK   cva_top/9_eco.odb: OK
  cva_tile/12_eco.def: OK  cva_tile/12_eco.odb: OK  cva_tile/views/cva_tile.gds: OK
  cva_top/12_eco.def: OK   cva_top/12_eco.odb: OK   cva_top/views/cva_top.gds: OK
  splice: 3 nets rerouted, 1 tapped, 3 new, 33182 nets in build/revision/build/cva_top/13_revision.def
  PASS  faults       10 of 10 items passed, 150 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS cva_tile_round: 30 passed; not applicable: lock, antenna, rebuilt, levels
  PASS  frozen       16 of 16 items passed, 398 s
  PASS  drc          3 of 3 items passed, 3366 s
  PASS  faults       13 of 13 items passed, 252 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cva_top_revision: 31 passed; not applicable: lock, antenna, rebuilt
  check_copy: PASS, 8 locked files compared with ., the one allowed change at tb/cva_top_tb.sv:18 (localparam logic [31:0] ID_VALUE = 32'h43564132;)
  LOCK PASS
  handoff: 24 files in build/handoff, manifest build/handoff/MANIFEST.txt

The top's figures, which the record check compared with the committed
record of run rc13::

  figures: bench_cycles_per_pixel=13.522 synth_cells=25333 cell_area_um2=5653 power_mw=246.94
           period_ns=0.68966 setup_slack_ns=0.019033 hold_slack_ns=0.00629 timed_endpoints=44974

Our own checks on the 1.3 netlists (the tile's 12_eco and the top's
13_revision)::

  scan_shift: 8 of 8 chains pass      (tile, longest 762 flops)
  scan_shift: 44 of 44 chains pass    (top, longest 908 flops)
  reset_sim: PASS, 267 output bits unknown at the start   (tile)
  reset_sim: PASS, 316 output bits unknown at the start   (top)
  check_cells: PASS                   (both levels)
  corner mode    setup WNS   setup TNS  fails  hold WNS   hold TNS  fails  (ps)
  slow   func         14.7         0.0      0      17.4        0.0      0
  slow   shift       156.3         0.0      0      17.4        0.0      0
  fast   func        193.6         0.0      0       6.3        0.0      0
  fast   shift       421.0         0.0      0       6.3        0.0      0
  Verdict: EQUIVALENT (exit 0)        (final top netlist against the patched RTL)

The lock is not applicable inside the copy, which has no locked files
beside it, and passed at the project's root. The tile's layout in the copy
is release 1.2's (its 12_eco.def compared equal to build/round's), and the
sums show that 1.1's and 1.2's layouts came out byte for byte as in their
own release runs. The tile's timing views are written one corner a session:
in the 1.3 copy the fast view gives res_valid a clock-to-output of 201 ps
at its smallest load, against 371 ps in the slow view.

Before the release
------------------

The release commit carries the sign-off record that run rc13 wrote in the
working tree's 1.3 copy (build/revision), on the same layouts and
configurations:

* rc13-frozen, the top's frozen check alone, passed every kept item and
  every named layer but refused the configuration's ``except`` list::

    fail listed: 3 frozen.except names that match no change: spare_g19_inv0, spare_g19_and24, spare_g19_or25
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7

  The list was removed, and the three spares are named in the reason.
* rc13 signed off the tile from the 1.3 copy on its unchanged layout, with
  the new cases and the shift-21 fault, against the record of release 1.2
  (the figures are the same)::

    PASS  faults       10 of 10 items passed, 217 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS cva_tile_round: 30 passed; not applicable: lock, antenna, rebuilt, levels

* rc13 then ran the top whole with ``--record``::

    PASS  frozen       16 of 16 items passed, 466 s
    PASS  drc          3 of 3 items passed, 3545 s
    PASS  faults       9 of 9 items passed, 322 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cva_top_revision: 30 passed; not applicable: lock, antenna, rebuilt, record
    figures: power_mw=246.94 setup_slack_ns=0.019033 hold_slack_ns=0.00629 nets_rerouted=7

  Its configuration did not yet hold the four faults of the new mutant
  proofs. Each of them was run by hand on a copy with the fault applied
  and failed as its entry says, and the eight proofs passed on the copy
  without a fault; the release run checks them in the faults check.

CI
--

``.ci/run`` in a clean clone of the release commit 065734e, with an empty
HOME, passed in 25.4 minutes at a lower priority beside the release run. In
that build release 1.1's routed databases matched eco/round/release-1.1.sha256
and release 1.2's final DEF, database and GDS at both levels matched
eco/revision/release-1.2.sha256; the metal stage's top netlist was proved
equal to the patched RTL, the copy check passed and the eight mutant proofs
passed::

  check_copy: PASS, 8 locked files compared with ., the one allowed change at tb/cva_top_tb.sv:18 (localparam logic [31:0] ID_VALUE = 32'h43564132;)
  8 passed, 0 failed

An earlier CI run, on commit 5b27bd8, stopped at once: no rule made the
tile's extraction (12_eco.spef) that the 1.3 copy takes over, because the
report stage writes it. The copy now depends on the report and view stamps.
A second, on 185e835, failed the mutant proofs: pass_end_late ran out of its
300 s beside the sign-off runs (``no answer for pass_end_late (exit 124)``).
A proof now has 1,200 s. A third, on 112f5ed, was stopped when the release
commit was made, so that CI ran on that commit.

After the release, two mutant proofs were added on main (commit 27655d9).
CI in a clean clone of that commit passed in 42.8 minutes beside the release
run's top sign-off, at a lower priority, and in 24.1 minutes on its own. The
first of these two runs laid a metal stage DEF byte for byte equal to run
release-1.3's, and both ran the ten proofs::

  10 passed, 0 failed
