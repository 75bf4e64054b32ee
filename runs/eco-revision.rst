Metal ECO of release 1.3: ID reads "CVA2"
==========================================

Release 1.3 makes the ID register read 0x43564132 ("CVA2") instead of
0x43564131 ("CVA1"), as a change of release 1.2's routed top that keeps every
cell where it is and touches only the lowest metal layers. This record covers
the estimate, the runs in the working tree and the timing of the paths
through the change. The sign-off verdicts are in release-1.3.rst.

The change
----------

The read data register (``u_ahb_slave.ahb_hrdata``) loads in the address
phase straight from the haddr decode, so the ID select is the address-phase
term itself. Tracing release 1.2's top netlist found it as a net: ``_17014_``,
the output of the AND4 ``_32070_``, drives the D pins of ID bits 14, 22 and 30
(ID's only ones that no other register sets) and the B inputs of the AO21s of
bits 5, 20 and 25. It is the transfer's read term with haddr[12:0] zero under
the reset gating of the next value, and nothing else. In an ID read bit 0 of
the next value is 1 and bit 1 is 0, so we clear the one and set the other:

* bit 0: the OA211 ``_32036_`` that makes bit 0's next value takes, on its B
  input, ``_16977_ AND NOT _17014_`` (spares INVx2 and AND2x2). Its output net
  runs up to M7 and could not be rerouted, so the change sits at its input.
* bit 1: the D pin of ``ahb_hrdata[1]`` takes ``_16991_ OR _17014_`` (spare
  OR2x2); ``_16991_`` runs on M1 to M4 only.

The spares are those of group 19, the nearest to the AHB-Lite slave: its
centre (278.6, 204.5) um lies 24.9 um right of and 5.8 um below the slave's
fence, 30.7 um along the rows and columns.

Estimate
--------

Written before the first run from the trace and the start DEF's wiring:

=================================== ============================= ==========================
Figure                              Estimate                      Frozen check (run rc13)
=================================== ============================= ==========================
cells added, removed, resized,      0                             0, 0, 0, 0
moved
spares used                         INVx2, AND2x2, OR2x2 of       the same
                                    group 19
select                              existing net ``_17014_``      the same
nets added                          3                             3
nets routed anew                    ``_16977_``, ``_16991_``,     the same
                                    ``spare_g19_low``
nets tapped (wiring kept, branch    ``_17014_``                   the same
added)
nets_rerouted                       7                             7
layers changed                      M1 to M4, V1 to V3            V4 and M5 to M9 unchanged
=================================== ============================= ==========================

The three spares are wired in and leave the spare list, and no gate is left
without load, so none joins it. Group 19 keeps 9 of its 12 cells.

How the stage works
-------------------

The flow's incremental router moves neighbouring nets and clock trunks
whatever their wire type, so the stage does not route in the database.
``eco/revision/top.tcl`` reads release 1.2's routed DEF into a scratch
session, makes the connection changes of ``eco/revision/changes.tcl``, turns
every other net's wiring into special wiring and routes only the changed
nets, on M2 to M4. ``_17014_`` keeps its own wiring as fixed shapes and is
routed from its driver to the two new pins alone, with its other pins set
aside for the session. ``eco/revision/splice.py`` then replaces the entries
of the nets routed anew in the start DEF, appends the new nets and adds the
branch to ``_17014_``'s wiring; every other line of the DEF is kept as it
was. ``eco/revision/load.tcl`` reads the result back, checks that every pin
of a changed cell is on a net, and runs the router's own rule check on the
whole top. No filler step and no repair runs.

Runs
----

rev-1
  The first scratch session stopped on two script faults (a wrong kit path
  and an unknown shape type for the held wires). Once mended it routed the
  seven nets in 19 s with 14 markers, all at ``_17014_``'s own set-aside
  pins: its held wiring lands on pins that belong to no net in the session.
  The stage now fails on any other marker. In the spliced DEF the router's
  check found no marker, against the same 14 in the scratch DEF.

rev-2
  ``make revision-top`` in the working tree, from release 1.2's top rebuilt
  by make and checked against its sums, gave a DEF byte for byte equal to
  rev-1's. Timing from the new extraction: slow setup +18.9 ps, fast hold
  +6.3 ps, no router marker. The flat timing of the copy's own checks read
  +14.7 ps setup at SS and +6.3 ps hold at FF, the same as release 1.2, and
  the scan, reset and cell-list checks passed.

rc13-frozen
  The first frozen check passed every kept item and every named layer but
  refused the ``except`` list: the three spares keep their masters and
  places, so no kept item sees them change and the names match nothing.
  The list was removed and the spares are named in the reason.

release-1.3
  In the release run, from a clean checkout of 065734e, the stage ran again
  on 1.2's top rebuilt by make and checked against its sums. It reported
  ``splice: 3 nets rerouted, 1 tapped, 3 new, 33182 nets``, the frozen check
  passed 16 of 16 items, and the flat timing read +14.7 ps setup at SS and
  +6.3 ps hold at FF, as in rev-2.

Wiring
------

Wire length in um on each layer from the DEF, before (release 1.2) and
after:

==================== ======================= ===============================
Net                  Before                  After
==================== ======================= ===============================
``_16977_``          M3 0.4                  M3 25.8, M4 42.4
``_16991_``          M3 5.6, M4 0.4          M3 20.4, M4 41.7
``_17014_``          M3 3.7, M4 5.5, M5 8.0  M3 33.4, M4 47.0, M5 8.0
``spare_g19_low``    M2 4.5, M3 1.8          M2 2.0, M3 2.2
``eco_id_select_n``  (new)                   M2 0.1
``eco_read_bit0_term`` (new)                 M3 24.8, M4 42.7
``eco_read_bit1``    (new)                   M3 13.3, M4 42.1
==================== ======================= ===============================

Group 19 stands about 42 um right of the two registers and 14 um below them,
so each changed path gains about 65 um of M3 and M4 each way.

.. image:: ../doc/images/revision_area_1.2.png
   :width: 49%
.. image:: ../doc/images/revision_area_1.3.png
   :width: 49%

The pictures show the area from (228, 198) to (286, 236) um, with only the
changed nets' wiring drawn: release 1.2 on the left, release 1.3 on the
right. The AHB-Lite slave's fence is the grey band on the left, a tile's
edge runs along the top, and group 19 sits at the lower right.

Paths through the change
------------------------

hclk paths (``make revision-paths``), setup at SS and hold at FF, from each
stage's own extraction:

============================================ ============ ============
Path                                         Release 1.2  Release 1.3
============================================ ============ ============
setup into ``ahb_hrdata[0]``                 +899.8 ps    +644.3 ps
setup into ``ahb_hrdata[1]``                 +836.3 ps    +670.8 ps
setup, worst through ``_32070_/Y``           +840.6 ps    +644.3 ps
hold into ``ahb_hrdata[0]``                  +72.3 ps     +72.2 ps
hold into ``ahb_hrdata[1]``                  +62.8 ps     +123.8 ps
hold, worst through ``_32070_/Y``            +66.8 ps     +80.2 ps
============================================ ============ ============

The AHB inputs arrive 1.4 ns into the 2.857 ns hclk period, so the 165 to
256 ps that the longer wires and the extra gate take leave over 640 ps. Hold
only gains. The top's worst setup and hold are elsewhere and unchanged.
