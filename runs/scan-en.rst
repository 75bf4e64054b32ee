Fabric clock, scan_en and the soft-argmin entry (runs scan-en-1, scan-en-2, rc21)
==================================================================================

Release 2.0's top had three weaknesses in its constraints and sign-off
configuration. hclk was created at 2857.2 ps, slower than 350 MHz. Both top
modes held scan_en by case analysis, so its input delays acted on nothing
and no check timed its tree, although the tile's constraints assume that the
top spends at most 4.5 ns of the shift period on it. And the [[retimed]]
entry named every register of the soft-argmin, so the rtl check proved none
of its datapath register by register. The tile was not touched: its
layout, views and sign-off figures are release 2.0's byte for byte.

Run scan-en-1: the fabric clock and the free scan_en
-----------------------------------------------------

hclk now runs at 2857.14 ps in the functional constraints. Synthesis reads
them, so the top was laid out anew from synthesis; the tile's final DEF,
database and GDS came out equal to runs/release-2.0.sha256. The functional
mode keeps scan_en at 0 and drops its 100 ps budget, and the shift mode
leaves scan_en free, so it times shift and capture at 100 MHz with scan_en
switching between them.

The flow closed the top at +32.5 ps setup (SS) and +6.2 ps hold (FF) with no
router marker. The flat timing, now holding each tile's scan_en arrival to
the 4,500 ps that the tile's constraints leave outside, failed twice::

  slow   shift     -8003.2  -1118070.7    239      28.7        0.0      0
     -8003.2  scan_en -> scan_out[11]
     -4768.3  scan_en -> u_ahb_slave.u_busy_sync.second_stage$_DFF_P_
  slow   shift  u_tile0    4729.8    4500  over
  slow   shift  u_tile2    5080.1    4500  over

scan_en was timed against clk alone, so its paths to chain 11, the fabric's
clock gates and scan_out[11] were clk-to-hclk paths under the crossings'
bound of one core period. The tester drives scan_en against both clocks, so
it now gets 4 ns against hclk as well. A false path between the clocks
through scan_en then failed sign-off's constrained check (238 loads from clk
to hclk and 11,218 from hclk to clk without a bound), so instead the shift
mode's crossing bound starts at the registers, and scan_en is timed into
either domain at the shift period with its hold against its own clock. The
shift mode then met at +175.6 ps.

The tile miss came from the tree. Repaired for slew along every scan flop of
the spine and kept as built, it reached u_tile2's pin through 14 buffers,
1,062 ps after the port (4,496.1 to 5,558.6 ps in the path below, with the
port at the tester's 4,000 ps after the mean clock arrival)::

   4000.0 4494.8 ^ input external delay
     51.5 4547.5 ^ input3733/Y (BUFx2_ASAP7_75t_L)
     ...
    117.1 5558.6 ^ rebuffer245/Y (BUFx5_ASAP7_75t_R)
     64.7 5623.4 ^ u_tile2/input4459/Y (BUFx3_ASAP7_75t_SL)

Run scan-en-2: a branch of its own to the tiles
-----------------------------------------------

The repair stage now moves the four tile pins back to the port's net, adds
the port buffer and gives the tile pins one BUFx12 of their own, which slew
repair then buffers to the four corners of the spine
(``scan_enable_branch`` in the top's settings). Every later stage ran again.

================================ ============= ============= =============
Top after the ECO                grade-2 (2.0) scan-en-1     scan-en-2
================================ ============= ============= =============
setup WNS at SS                  +31.7 ps      +32.5 ps      +24.5 ps
hold WNS at FF                   +6.8 ps       +6.2 ps       +6.2 ps
cell area                        6,246 um2     6,373.8 um2   6,268.5 um2
SLVT share                       5.1%          8.8%          6.4%
hold buffers (share of area)     2.03%         2.07%         2.49%
router markers                   0             0             0
================================ ============= ============= =============

Own checks on scan-en-2's final netlists: scan shift passes on 8 and 44
chains (longest 781 and 1,007 flops), the reset simulation passes at both
levels, the floorplan check passes at both levels against the pin tables
and release 1.3's DEFs, and the cell-list check finds no unapproved master
(top: 35,060 cells, SLVT 6.43%, hold buffers 2.49% of the area). The flat
timing passes::

  corner mode    setup WNS   setup TNS  fails  hold WNS   hold TNS  fails  (ps)
  slow   func         20.8         0.0      0      26.3        0.0      0
  slow   shift       175.6         0.0      0      26.3        0.0      0
  fast   func        153.1         0.0      0       6.2        0.0      0
  fast   shift       390.4         0.0      0       6.2        0.0      0

  corner mode   scan_en   outside  budget  (ps, each tile)
  slow   shift  u_tile0    4382.2    4500
  slow   shift  u_tile1    4308.5    4500
  slow   shift  u_tile2    4411.1    4500
  slow   shift  u_tile3    4402.3    4500
  slow   shift  worst setup slack from scan_en 1154.7 ps
  slow   shift  worst hold slack from scan_en 36.8 ps
  fast   shift  u_tile2    4207.2    4500
  fast   shift  worst setup slack from scan_en 1506.6 ps
  fast   shift  worst hold slack from scan_en 9.5 ps

The scan_en check was seen to fail on scan-en-1 (above) and, on damaged
copies of a summary, on a missing setup slack ("has no number for
scan_en_setup, so scan_en is not timed there") and on missing arrivals
("gives no arrival of scan_en at the tiles").

The soft-argmin entry
---------------------

The netlist keeps every valid stage of the soft-argmin as a register of its
own (s1_valid to s4_valid, div_valid[1] to [7] and out_valid). With no
[[retimed]] entry the rtl check on scan-en-2 failed::

  FAIL  rtl          5 of 6 items passed, 134 s
        fail registers: 8 of 11289 registers' next states differ from the RTL: u_output.u_softargmin.div_valid[2], ...
        note: 1 registers of the final netlist have no partner: u_output.u_softargmin.s4_valid

points.txt listed div_valid[1] as unmatched, div_valid[2] to [7] and
out_valid as different, and the bits of s2_even, s2_odd and s2_fours as
undecided. With the entry narrowed to ``u_output.u_softargmin.div_valid``,
the rtl check proved every point and left nothing to random cycles::

  outputs    316 of 316 outputs proved equal to the RTL
  registers  11277 of 11277 registers' next states proved equal to the RTL
  macros     1606 of 1606 macro inputs proved equal to the RTL

s1_valid to s3_valid need no entry, since they are proved by name.

Sign-off of the working tree (run rc21)
---------------------------------------

Run ``rc21`` signed off scan-en-2's layouts in the working tree, with
``signoff run signoff/cva_tile.toml -j 8`` and then ``signoff run
signoff/cva_top.toml -j 12 --record``, so that the top's ``levels`` check and
its power read the tile's report of the same run. Release 1.3's final DEFs,
the start of the [frozen] tables, came from ``make drop-in-start``. It is not
the release run, which starts from a clean checkout.

The tile's layouts are release 2.0's, and so are its figures; its record
check compared them with runs/signoff.csv::

  PASS  record       15 of 15 items passed, 0 s
  figures: synth_cells=32428 die_area_um2=36280 core_area_um2=36154 cell_area_um2=5922.8
           wire_length_um=4.2821e+05 power_mw=61.5 period_ns=0.625 setup_slack_ns=0.056153
           hold_slack_ns=0.006419 timed_endpoints=37700 exceptions=2 excepted_endpoints=7108
  SIGNOFF PASS cva_tile: 31 passed; not applicable: antenna, rebuilt, levels

The top passed every check and wrote its figures::

  PASS  rtl          6 of 6 items passed, 335 s
  PASS  slack        36 of 36 items passed, 548 s
  PASS  power        4 of 4 items passed, 700 s
  PASS  constrained  19 of 19 items passed, 887 s
  PASS  ir           2 of 2 items passed, 1031 s
  PASS  drc          3 of 3 items passed, 1691 s
        note: the deck ran on 365 of the die's 1824 windows; --seed draws others
  PASS  faults       13 of 13 items passed, 235 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_pixel=13.523 synth_cells=28627 die_area_um2=1.7942e+05
           core_area_um2=1.7915e+05 cell_area_um2=6270.2 wire_length_um=4.6725e+05
           power_mw=254.37 period_ns=0.625 setup_slack_ns=0.02452 hold_slack_ns=0.006148
           timed_endpoints=60774 exceptions=13 excepted_endpoints=11980 max_delays_ns=0.625
  SIGNOFF PASS cva_top: 31 passed; not applicable: antenna, rebuilt, record

==================================== ============= =============
Top at sign-off                      rc20 (2.0)    rc21
==================================== ============= =============
setup slack, worst mode, SS          +31.7 ps      +24.5 ps
hold slack, worst mode, FF           +6.1 ps       +6.1 ps
shift setup at SS                    n/a           +175.7 ps
timed endpoints                      49,318        60,774
excepted endpoints                   480           11,980
exceptions                           14            13
power at the workload                254.31 mW     254.37 mW
drop at the bumps, VDD               0.52%         0.77%
cell area                            6,247.3 um2   6,270.2 um2
==================================== ============= =============

The shift mode now times the functional endpoints and scan_en as well, so
the timed endpoints rise. The excepted endpoints are those under the
crossings' bound and the false hold checks between the clocks, which the
shift mode now reaches through the functional crossings. The worst drop,
5.38 mV at a clock buffer of the spine (235.4, 189 um), rose with the new
placement of the spine's cells. hclk's period reads 2.85714 ns.
