Release 1.2
===========

Run ``release-1.2``: ``make -j2 signoff SIGNOFF_ARGS=--release`` in a clean
clone of commit 612f1bf beside the locked limits, with an empty build
folder, then ``make handoff``. The run synthesized release 1.1's RTL, laid
out both levels of release 1.1, laid the patched copy in build/round,
synthesized it, ran the ECO at the tile and at the top, the whole sign-off of
the tile's and then the top's ECO configuration from the copy's root with
the release bars, release 1.1's databases against the sums of run
release-1.1, our own checks on the ECO's netlists and ``signoff lock`` at the
project's root. It took 102 minutes, and everything passed::

  cva_tile/9_eco.def: OK   cva_tile/9_eco.odb: OK   cva_top/9_eco.def: OK   cva_top/9_eco.odb: OK
  SIGNOFF PASS cva_tile_round: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF PASS cva_top_round: 31 passed; not applicable: lock, antenna, rebuilt
  pass files: 0 of 8 locked files are missing or changed
  pass pending: 0 pending rows are not on the locked list
  LOCK PASS
  handoff: 24 files in build/handoff, manifest build/handoff/MANIFEST.txt

The lock is not applicable inside the copy, which has no locked files beside
it, and passed at the project's root. The patch's files are
rtl/cva_tile_requant.sv, model/cva_model.py, model/gen_cases.py,
tests/test_model.py, 44 files under tests/cases (README.rst and the
vectors) and the two expected-result files of the guard bench under
tests/bench/cases; none is locked. The ECO's layouts came out byte for byte
equal to those of run eco-3 (the tile's 12_eco.def and .odb and the top's 12_eco.def compared), so
the record that rc-3 and rc-top wrote on them holds, and the record check
passed at both levels.

Before the release
------------------

The release commit carries the sign-off record that the runs rc-3, rc-top
and rc-top-power2 wrote by ``--record`` on the same layouts and
configurations, in the working tree's copy (build/round):

* rc-2, the tile's first whole sign-off of the ECO, failed one check: its
  configuration gave the chain ends 350 ps outside the tile, and the chain-end
  constraints still set 250 ps::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: [0, 0.25] ns against the mean clock arrival at SS (min at most 0, max at least 0.35)

  The constraints now set 350 ps on scan_in and scan_out.
* rc-3, the tile again, passed whole and wrote the tile's record::

    SIGNOFF PASS cva_tile_round: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

* rc-top ran the top whole while rc-3 still ran, so its power, drop and
  levels checks found no tile report; rc-top-power then ran those checks
  with ``--record`` once rc-3 had passed::

  rc-top  SIGNOFF FAIL cva_top_round (not signed off): 26 passed; failed: power, ir, levels, goals
  rc-top  ERROR levels: macro.report: there is no file build/signoff/cva_tile_round/report.json
  rc-top-power  PASS power 4 of 4 items; PASS levels 1 of 1 item; figures: power_mw=246.94

  Every other check of rc-top passed, DRC and the planted faults included.
  The whole run's record replaced the power figure that rc-top-power had
  written, so rc-top-power2 wrote it again, last.

Our own checks on the ECO's netlists passed in the working tree: scan shift
through all 8 and 44 chains with the spares in place, the four-state reset
at both levels, flat timing (+14.7 ps setup at SS, +6.3 ps hold at FF in the
static timer's own reading), the cell list, and the ECO's netlists proved
equal to the patched RTL at both levels. The scan check, given the ECO tile's
netlist with one spare flop renamed, failed as it must::

  scan_shift: 1 scan flops are on no chain: cva_tile/lost_g0_sdfh10

The whole-frame bench ran on the patched RTL (``make -C build/round BUILD=build
long-bench``): one and three passes over a 1280x800 frame passed against the
rounding model, at 13.538 cycles a pixel in both, as in release 1.1.

A clean clone of commit 8fa3c03 (the same flow and patch as the release)
rebuilt release 1.1's routed databases byte for byte under ``make -j3 ci``
(``sha256sum --check eco/round/release-1.1.sha256``), and passed CI in 32
minutes on a machine shared with two sign-off runs.

Sign-off report, cva_tile_round
-------------------------------

::

  setup/func/SS          pass 0.015202 ns, u_seq.shift[0] to u_requant.saturate[11]
  output_setup/func/SS   pass 0.046338 ns, u_fifo.res_data[162] to scan_out[6] (350 ps outside)
  hold/func/FF           pass 0.006838 ns, u_writer.pair_low[162] to u_rowbuf.g_bank[5].g_macro[2] wd_in[2]
  total                  pass 59.8 mW on the run test=strip0, mode func, corner TT
  power_mw               pass 59.8 (at most 65.4)
  drop/VDD               pass 0.74943 % (at most 1), 5.25 mV at clkbuf_leaf_4_macro_clock4465 (117.612, 125.82)
  drop/VSS               pass 0.59514 % (at most 1), 4.17 mV
  deck                   pass ran 258 rules (77 of the die's 384 windows)
  frozen                 ports, pins, pin_order, outline, clock_tree, placement: 0 changes
  figures                cells_added 2935, cells_removed 1305, cells_resized 0, cells_moved 0, nets_rerouted 5138
  all / control mutants  100 % (30 of 30), 85 % (17 of 20)
  faults                 9 of 9: the three rounding faults and the two power faults by the bench,
                         the guard fault by its own bench, the three mutant-proof faults by their proofs
  record                 pass, 13 figures within their bounds

Sign-off report, cva_top_round
------------------------------

::

  setup/func/SS          pass 0.019033 ns, u_tile2/pix_ready to u_east_fork.u_a_gate.u_icg/ENA
  output_setup/func/SS   pass 0.11359 ns, u_tile3/scan_out[6] to scan_out[42]
  hold/func/FF           pass 0.00629 ns, u_east_stage.skid_data[64] to u_strip_port0.busy_out/SI
  total                  pass 246.9 mW on the run test=workload, mode func, corner TT
  power_mw               pass 246.94 (at most 270)
  drop/VDD               pass 0.45186 % (at most 2), 3.16 mV at clkbuf_8_5_0_clk
  deck                   pass ran 258 rules
  cva_tile               pass build/signoff/cva_tile_round/report.json says PASS
  frozen                 figures cells_added 312, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 42
  bench_cycles_per_pixel pass 13.522 (at most 15.73)
  all / control mutants  96.7 % (29 of 30), 95 % (19 of 20)
  faults                 7 of 7: five review faults and round_bit_from_s by the bench,
                         the kernel store's mutant-proof fault by its proof
  all_levels_cells       148,183

Our own checks in the release run
---------------------------------

::

  scan_shift: 8 of 8 chains pass        (tile, 29 spare flops off the chains)
  scan_shift: 44 of 44 chains pass      (top)
  reset_sim: PASS, 267 / 316 output bits unknown at the start
  flat timing: slow func setup +14.7 ps, fast func hold +6.3 ps, no failing end
  check_cells: PASS, no unapproved master; SLVT 17.98% / 2.66%; hold buffers 1.80% / 2.48%
  router markers 0 at both levels; flow setup +15.1 / +18.9 ps, hold +7.2 / +6.3 ps

Not run in the release: the whole-frame bench (run in the working tree on
the patched RTL, above) and the flow's own power estimates.
