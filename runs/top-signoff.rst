Top sign-off
============

Run ``top-route-3r``: ``signoff run signoff/cva_top.toml --record`` on the
top's routed layout of run ``grid-3`` (commit 31d7d60, with the tile of run
``route-1``, whose own run ``tile-route-2r`` passed), on saved copies of the
netlist, DEF and GDS. It took 64 minutes and ended::

  PASS  levels       1 of 1 items passed
  PASS  faults       5 of 5 items passed
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL cva_top (not signed off): 29 passed; failed: drc

Every other check passed: setup +12.6 ps and hold +8.4 ps, the crossings with
their schemes, electrical, LVS, the routing, the grid, 291.9 mW of power with
each tile counted at the 70.77 mW of its own run, the drop at the bumps, the
13 bench runs, gate-level runs, coverage and mutants, and the five planted
faults. The DRC deck ran on 365 of the die's 1,824 windows and found two
rules that stock blocks keep::

  fail rule/M6.W.2: 898 of 'Max. vertical width of M6 : 640nm' at (189.00, 159.57) ...
  fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (329.15, 155.41) ...

The M6 markers sit on the spine's M5 straps every 4.32 um along the M8
straps. The M5 to M8 via stacks land an M6 pad of 0.202 x 1.536 um, as tall
as the 1.6 um M8 strap, and M6 may be at most 0.64 um wide. The two M5
markers are a patch the router drew on M5 beside tile 3's res_data[18] pin,
inside the tile's port band.

Run ``flat-r3``, our own flat timing of the same top with its four tiles
(``make checks``), read setup +12.4 ps at SS and hold +8.9 ps at FF in the
functional mode, and the scan shift and reset simulations passed on both
levels' final netlists.

Run ``drc-fix-1`` tried six rows a via array on the M5 to M8 stacks, which
makes the M6 pads 0.444 um tall. The routed top then read:

============================ ============ ============
Figure                       grid-3       drc-fix-1
============================ ============ ============
M6 pad of the M5-M8 stack    1.536 um     0.444 um
setup, SS                    +20.1 ps     +24.8 ps
hold, FF                     +8.9 ps      +6.7 ps
hold buffers, share of area  4.63%        8.19%
router markers               0            0
============================ ============ ============

Hold repair at the top moves a lot with small changes of the grid (run
grid-2 tried M5 straps every 2.88 um and ended at 9.44%), and 8.19% breaks the
7% limit, so the change was taken back and both DRC rules stand in
signoff/pending. The next step is to shrink only the via arrays of the routed
database in a scripted ECO, which leaves placement, trees and routing as they
are, and then to rerun the deck.
