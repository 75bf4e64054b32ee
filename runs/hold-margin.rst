Hold margin against sign-off
============================

Run ``hold-margin``. Release 1.0 met hold at the fast corner with +4.2 ps in
the tile, +2.2 ps at the top and +2.6 ps in our flat timing, and the flow read
the tile's hold 2.0 ps better than sign-off did. We want at least +5 ps at
sign-off at each level and in the flat timing, with margins that follow from
a measured gap between the flow and sign-off rather than from a guess.

Cause
-----

We compared the flow's hold slack at the fast corner (the session of
flow/common/report.tcl on ``9_eco``) with sign-off's on the same layout, end
point by end point, and then loaded sign-off's own SPEF into the same flow
session. With sign-off's SPEF the flow agreed with sign-off to within
0.05 ps at nearly every end:

============================================= ========= =========
Ends under 10 ps at sign-off, release 1.0     tile      top
============================================= ========= =========
ends compared                                 122       115
flow minus sign-off, flow's own SPEF, median  +0.16     +1.60
flow minus sign-off, flow's own SPEF, largest +6.59     +3.51
flow minus sign-off, sign-off's SPEF, largest +0.58     +0.06
============================================= ========= =========

So the gap was in extraction, not in derates, clock arrivals or CRPR. Sign-off
extracts the layout in OpenROAD with the kit's rules and the via resistances
of setRC.tcl, and the flow used the router's own extraction with the same
rules file. The router's SPEF of the tile held 73.5 pF of wire capacitance
against sign-off's 68.4 pF (12% more at the median net, with more of it to
ground and less as coupling), and 1.5% less resistance. The extra load slows
the launch clock and the data more than the capture clock. On the tile's
worst end (u_writer.pair_low[172] to wd_in[12] of a row-buffer SRAM) the flow
read +9.5 ps and sign-off +4.2 ps::

                     flow's SPEF   sign-off's SPEF
  launch clock       139.3         137.1      ps at the register's CLK
  data path           72.7          71.1
  capture clock      147.5         148.3      ps at the SRAM's clk
  CRPR                -3.0          -2.9
  slack               +9.5          +4.8      (sign-off +4.2)

Some of the router's extraction options (older engine versions, coupling
threshold, context depth, coupling reach) brought its total near sign-off's,
to within 0.5% with a shorter coupling reach. Single nets still differed by
5 to 18% either way, so none of them would have matched the ends.

With the extraction equal, two smaller differences are left. At the SRAM
inputs the flow's timer gives the clock gate that drives each SRAM's clock
pin about 0.5 ps less delay than sign-off's timer, so the flow reads those
ends up to 0.67 ps better. At the top's input ports the budgets refer to the
register nearest the mean clock arrival. The flow times three corners in one
session and so picks one register for all of them, while sign-off picks the
nearest one at each corner alone. At the fast corner that moved the port
ends by -0.7 ps on the release layout and by +0.8 ps on the new one.

Fix
---

- Every routed stage (the ECO, the reports, the views and the drop analysis)
  now has its DEF extracted in OpenROAD with the kit's rules and setRC.tcl's
  via resistances, and reads that SPEF for each corner
  (flow/common/setup.tcl). The SPEF of both levels is byte for byte the one
  that sign-off extracts, the header's date aside. Extraction takes about a
  minute at each level. Our flat timing reads the SPEF that the flow writes,
  so it now times both levels on sign-off's extraction as well. On the
  release layout that alone took the flat hold from +2.6 to +2.2 ps.
- Margins follow from the gap that is left. Sign-off wants +5 ps, reads up
  to 0.67 ps (tile) and 0.84 ps (top) below the flow at the ends under
  15 ps, and the ECO lands up to 0.1 ps under its margin. The tile's ECO
  margin stays at 6 ps, and the top's margin goes from 2 to 6 ps at every
  stage. The tile keeps 10 ps before routing, because hold drops on the way
  to the routed database: repaired to 10 ps, the tile's worst end read
  +5.7 ps on the global routes and +1.5 ps once extracted. The reason given
  before, that flat timing reads hold inside the tile worse than the tile
  alone, no longer holds. With the same SPEF the flat timing read +4.73 ps at
  the tile's worst end, as the tile alone did.

Results
-------

The tile was laid out again from the release build. Its stages up to
``8_route`` came out byte for byte as in release 1.0, and only the ECO
changed. The top then went through two runs. In the clean rebuild, which is
what ``make`` does, the top is placed again from the new tile views. In the
second run, the top starts at the clock tree from the release placement, so
that its figures show the change alone. Sign-off ran ``--only slack`` on each
level, and our own checks ran as ``make flat-timing scan reset-sim``.

================================== =========== =========== ===========
Figure                             release 1.0 rebuild     top on 1.0
                                                           placement
================================== =========== =========== ===========
tile hold at FF, flow              +6.2        +5.9        same tile
tile hold at FF, sign-off          +4.2        +6.0        same tile
tile largest end gap, under 10 ps  +6.6        +0.57       same tile
tile hold buffers                  1.92%       1.88%       same tile
tile setup at SS, flow / sign-off  +12.6/+16.0 +15.9/+16.0 same tile
top hold at FF, flow               +2.2        +6.2        +6.3
top hold at FF, sign-off           +2.2        +6.3        +6.3
top largest end gap, under 10 ps   +3.5        +0.84       +0.05
top hold buffers                   1.56%       3.64%       2.01%
top setup at SS, flow / sign-off   +14.1/+18.3 +5.0/+5.0   +63.5/+63.6
flat hold at FF                    +2.6        +6.1        +6.1
flat setup at SS                   +12.6       +5.0        +15.9
router markers, tile / top         0 / 0       0 / 0       0 / 0
================================== =========== =========== ===========

Slacks are in ps. An end gap is the flow's slack minus sign-off's at the same
end, among the ends that sign-off reads under 10 ps. The flat timing's worst
hold end now lies in the tiles (u_basewin.descriptor[8][2] to
descriptor[7][2], +6.1 ps), where the release's lay at the top's result
stages. The flow's own drop analysis of the tile reads the same parasitics,
and its worst VDD drop went from 0.79% to 0.80%.

The rebuilt top has more hold buffers and less setup slack than the release,
and most of that comes with its new placement. The tile's views changed by
0.4 ps at most, but the top's timing-driven placement and tree came out
differently. The same rebuild with the old 2 ps margins gave 2,220 hold
buffers (3.19%) and +11.0 ps of setup in the flow. The 6 ps margins added
231 more. On the release placement the new margins took the top from 996 to
1,282 hold buffers. There the top's worst setup path moved from the
soft-argmin (+18.3 ps at sign-off) to u_tile1/pix_ready at a clock gate's
enable (+63.6 ps), after the route stage's setup repair. We did not trace
that change further.

Not checked
-----------

Sign-off ran the slack check alone on these layouts. The electrical, DRC,
LVS, drop and power checks were not run, nor was the cell-list check of the
final netlists. The top's own timing views of the run on the release
placement were not written, and our own checks other than the flat timing
ran on the rebuild only.
