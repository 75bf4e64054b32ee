Release 1.0
===========

Run ``release-1.0``: ``make signoff SIGNOFF_ARGS=--release`` in a clean
checkout of commit d6a1aa5, with an empty build folder. It
synthesized both levels, laid them out to GDS with their views, ran the
whole sign-off of the tile and then of the top with the release bars, and
then our own checks. It took 112 minutes. Both levels passed::

  SIGNOFF PASS cva_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cva_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lock check is not applicable in a checkout that has no locked limits
beside it. The limits themselves were compared in the working tree with
``signoff lock`` (LOCK PASS) before the run. The layouts of both levels are
byte for byte those of runs ``hold-4`` (tile) and the top with the new tile
abstract, whose figures ``runs/signoff.csv`` holds.

Sign-off report, cva_tile
-------------------------

::

  setup/func/SS   pass 0.016034 ns, u_gather.operands[99] to g_lane[3].u_lane.product[8][12]
  hold/func/FF    pass 0.004233 ns, u_writer.pair_low[172] to u_rowbuf.g_bank[5].g_macro[1] wd_in[12]
  port_skew/func/SS/clk pass 0.027025 ns (at most 0.034483)
  total           pass 70.73 mW on the run test=strip0, mode func, corner TT
  drop/VDD        pass 0.53557 % (at most 1), 3.75 mV
  drop/VSS        pass 0.46129 % (at most 1), 3.23 mV
  deck            pass ran 258 rules
  note the deck ran on 77 of the die's 384 windows; --seed draws others
  note 44710 markers lie in 12 rules that stock blocks break too, and are not judged
  all             pass 100 % (at least 85), 30 of 30 caught
  control         pass 85 % (at least 70), 17 of 20 caught
  die_area_um2    pass 36280 (at least 36270, at most 36290)

Sign-off report, cva_top
------------------------

::

  setup/func/SS   pass 0.018264 ns, u_output.u_softargmin.s2_twos[1] to s3_moment[11]
  hold/func/FF    pass 0.002214 ns, u_merge.u_stage.main_data[204] to u_result_stage3.skid_data[198]/SI
  port_skew/func/SS/clk pass 0.011888 ns (at most 0.034483)
  total           pass 291.4 mW on the run test=workload, mode func, corner TT
  drop/VDD        pass 0.51043 % (at most 2), 3.57 mV at clkbuf_2_0_0_clk
  drop/VSS        pass 0.45943 % (at most 2), 3.22 mV at clkbuf_leaf_30_clk
  deck            pass ran 258 rules
  note 264763 markers lie in 14 rules that stock blocks break too, and are not judged
  all             pass 93 %, control pass 95 %
  cva_tile        pass build/signoff/cva_tile/report.json says PASS
  bench_cycles_per_pixel pass 13.522 (at most 15.73)
  faults          5 of 5 planted faults caught by the bench
  power_mw        pass 291.41, recorded as 291.85 (within 5.84)

The top's power holds the four tiles at the tile run's 70.73 mW, the two
kernel SRAMs and 5.4 mW of the top's own cells (macro part 286.0 mW).

Our own checks
--------------

Run by the same make, on the final netlists and parasitics:

================================== ===============================================
Check                              Result
================================== ===============================================
scan shift                         8 of 8 tile chains (761 flops each) and 44 of
                                   44 top chains (at most 909 flops) pass
four-state reset                   tile and top pass; no control output unknown
flat timing, SS and FF, both modes setup +12.6 ps (SS func), hold +2.6 ps (FF)
clock spread, flat, clk            142.1 ps at SS (379.4 to 521.5), 89.4 ps at FF
floorplan and scan targets         tile and top pass
router markers and flow slack      0 markers; tile +12.6 / +6.2 ps, top +14.1 /
                                   +2.2 ps (setup SS / hold FF)
cell list, SLVT, hold buffers      no unapproved master; SLVT 8.7% (tile) and
                                   2.3% (top); hold buffers 1.92% and 1.56%
================================== ===============================================

The cell-list check of the final netlists was not part of the make target at
d6a1aa5. It was run on the same build right after the run
(``make check-cells`` with the views' netlists) and later joined the target.
The flat clock spread counts every sink of the tile and the top together,
SRAM clock pins and tiles' registers included. The own checks were also
repeated on the finished build, because a picture target run alongside them
rebuilt the layout files with ``make -B``; the files came out byte for byte
equal and the checks passed again.

After the run, ``make handoff HANDOFF_RUN=release-1.0`` in the same checkout
gathered the hand-off set: 24 files and the manifest, which names commit
d6a1aa5 with a clean tree. Its views were written again from the same layout
files, since the picture target had made them look older than the layout.

Not run on this commit: the long bench (``make long-bench``), whose run
``full-frame-1`` used the same RTL.
