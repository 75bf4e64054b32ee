First sign-off
==============

Runs ``tile-route-1`` and ``top-route-1``: ``signoff run`` on the routed
layouts of run ``route-1`` (tile at commit 5c7707a, top at commit 77c5e16),
each on a saved copy of its synthesized netlist, DEF and GDS. The tile took
13 minutes and the top 78, 58 of them in DRC.

The tile passed 25 checks and failed three::

  FAIL  electrical   fail slew/func/SS: 99 pins over; worst u_rowbuf.enable[23]$_SDFF_PP0_/SE 0.4315 ns (at most 0.32)
                     fail port_buffers: 12 ports meet logic with no buffer or pad between: ctl_start, kern_valid, ...
  ERROR mutants      with no mutant on, run test=strip0 of cva_tile_tb does not pass on the RTL as Yosys reads it
  ERROR record       (no runs/signoff.csv yet)

Its figures: setup +19.4 ps at SS, hold +10.1 ps at FF, 70.1 mW, static drop
0.53% against the tile's share of 1.0%, no DRC or router marker, LVS clean,
lines 99.6% and branches 99.4% covered.

The top failed nine checks::

  FAIL  structure    unread_input: ahb_htrans[0]
  FAIL  crossings    186 crossings with no [[crossing]] entry ... u_frame_control.state to u_ahb_slave.u_busy_sync.first_stage
  FAIL  electrical   port_buffers: 21 ports meet logic with no buffer or pad between
  FAIL  lvs          u_tile0 (cva_tile) is not at its place in the GDS ...
  FAIL  constrained  32 endpoints are unconstrained: scan_out[12] ... (func and shift)
  FAIL  rtl          8 of 10194 registers' next states differ from the RTL: u_output.u_softargmin.div_valid[2] ...
  FAIL  drc          fail rule/GATE.S.3: 1278445 of 'Min. horizontal spacing between GATE : 34nm' ... (and 66 more rules)
  FAIL  levels       cva_tile: no run of its own has judged this GDS
  ERROR record       (no runs/signoff.csv yet)

Causes and fixes:

============================ =============================================== ===========
Miss                         Cause and fix                                   Commit
============================ =============================================== ===========
scan_en slew                 The functional constraints hold scan_en at 0,    6a72d49
                             so repair left its net unbuffered; it is now
                             repaired with the case lifted
port buffers                 buffer_ports now covers every switching port     6a72d49
tile mutants                 Yosys turns the writer's variable part-select   b3c4340
                             into one with a negative start, which the
                             simulator reads as bit 0; each byte now has a
                             constant select
unread htrans[0]             SEQ and NONSEQ are handled alike; listed under   5d05185
                             [[allow]] with its reason
busy crossing                busy was a decode of the frame state, which      5d05185
                             could glitch into its synchronizer; it is now a
                             register of its own, and the crossings are
                             listed by scheme
mirrored tiles in the GDS,   the GDS merge passed the tile's LEF by a path    c54711f
and every DRC rule           relative to the DEF's folder, so the reader made
                             an empty stand-in and mirrored three tiles about
                             the wrong corner, onto the spine and each other;
                             the paths are now absolute
scan_out of the tiles        the tile's timing model was written with         9adad80
                             scan_en held at 0 and had no arc to scan_out
merged soft-argmin valids    synthesis merges equal valid stages; listed as   85d7d37
                             retimed, with the equivalence proof
============================ =============================================== ===========

The top's mutants passed (the writer fix was in the tree by then), as did its
bench, gate-level runs, timing at every corner (setup +19.0 ps, hold +8.4 ps)
and clocks. Its power and drop checks passed too, but they show little yet:
the drop analysis fed the grid at its M8 pins rather than at the plan's bumps,
and the power figure, 8.5 mW, holds the spine alone. The tile's Liberty
carries no power, and sign-off takes a hardened block's power from the
block's own run, of which there was none yet for that tile GDS. Both stay open until the top is fed at its
bumps and carries the tiles' own power (review case C1).

Second sign-off of the tile
---------------------------

Runs ``tile-route-2`` and ``tile-route-2r``: ``signoff run`` on the routed
tile of run ``route-2`` (commit ccd8f2e), which has the port buffers, the
repaired scan_en tree and the writer fix. The first gave 27 passes and failed
only ``record``, for want of runs/signoff.csv; the second, on the same saved
layout with ``--record``, wrote the figures and ended::

  N/A   record       12 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cva_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================ ============== ==============
Figure                       tile-route-1   tile-route-2r
============================ ============== ==============
setup slack, SS              +19.4 ps       +23.0 ps
hold slack, FF               +10.1 ps       +12.2 ps
slew at SS                   99 pins over   met
ports without a buffer       12             0
mutants                      error          caught
power at the workload        70.1 mW        70.8 mW
static drop, VDD             0.53%          0.54%
cell area                    5,550 um2      5,592 um2
lines, branches covered      99.6%, 99.4%   99.6%, 99.4%
============================ ============== ==============
