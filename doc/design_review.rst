Design review
=============

Before any design work the plan was read against the requirements in three
independent readings, each given only the requirements and the plan. The
first worked through normal operation, the second through limits, errors and
mode changes, and the third recomputed the budgets. A second reading of the
plan added the cases C1 and C2, a reading of release 1.0 before the power
work of release 1.1 added G1 to G4, the review of the plan for release 1.2
(rounding as an ECO, spare cells) added E1 to E5, a reading of release
1.1 added H1 to H5, and the review of the plan for release 1.3 (the
identifier's revision as a metal-only ECO) added K1 to K5, with J1, J3 and J5
from a reading of release 1.2. The review of the plan for release 2.0 (the
1.6 GHz grade) added M1 to M7, and a reading of release 1.3 added L1 to L3,
with J2 and J4 on the constraints and the requantizer. Each row gives the failing case as it was shown, the fix that
went into the plan, and the test or run that covers it, with its result.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 26 24 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - After reset, or a change of kernel set or pass count, pass 0 swaps in
       a next-layer SRAM that nothing wrote.
     - serious
     - At each frame start the top sends layer 0 of the captured set before
       the first pass starts; in pass p it sends layer p+1 only while
       p < P-1.
     - Top bench ``test=switch``: a one-row frame with set 0 and P = 1 right
       after reset, then a two-row frame with set 1 and P = 2. The bench fails
       with the planted fault ``tests/faults/first_pass_unloaded.patch`` at the
       first result word of a run.
     - passes
   * - R2
     - A two-flop synchronizer on hresetn keeps the slave in reset for two
       cycles after the bus has left it, so a write in that cycle is lost.
     - serious
     - hresetn is released on hclk, timed as an hclk input and used directly
       as the fabric's synchronous reset.
     - Top bench ``test=fabric_reset``: a write and a read in the first hclk
       cycle after hresetn rises. The bench fails with the planted fault
       ``tests/faults/fabric_reset_synchronized.patch``, which loses that write.
     - passes
   * - R3
     - Toggle handshakes with reset registers invent, repeat or lose
       transfers when one domain resets.
     - serious
     - Four-phase handshakes idle at 0, held data without reset, requests only
       while the synchronized acknowledge is low; the fabric ends a pending
       access with ERROR once it sees the core in reset.
     - Top bench ``test=core_reset`` and ``test=fabric_reset``: each reset
       alone in mid-frame and during a high-half kernel write, with the
       outcome of the interface document's table. The bench fails with the
       planted fault ``tests/faults/pending_access_kept.patch``, whose high
       half still waits 22 ns after rst_n fell.
     - passes
   * - R4
     - A fixed-order merge with one- or two-entry result FIFOs lets each
       tile's bank stalls stop all four tiles, about 7.5% a row.
     - moderate
     - Result FIFOs of four or more results; the gather enables only the
       addressed macro of each bank.
     - Top bench ``test=workload``: cycles a pixel over the steady rows of a
       full-width frame with random bases.
     - 13.522 cycles, against 15.73
   * - R5
     - The bottom edge was row 800, so a short frame waits for a row that
       never comes.
     - moderate
     - Rows -1 and H are zero, and row H-1 is computed without further input.
     - Top bench: frames of 1 (``test=switch``, ``test=passes4``), 2
       (``test=rows2``), 4 (``test=workload``) and 5 rows (``test=rows5``,
       which wraps every tile's four-row ring), and a START with 800 rows
       (``test=core_reset``); the model at 800 rows.
     - passes
   * - R6
     - "The other kernel set" was undefined before the next frame captured
       it.
     - moderate
     - STATUS names the held set; kernel writes to it while a frame runs end
       with ERROR.
     - Top bench ``test=errors``: writes to the held set and to the other set
       while a frame runs, then a frame that reads what was written.
     - passes
   * - R7
     - A byte write into a 64-bit kernel word without a write mask destroys
       its other seven bytes.
     - moderate
     - The low half is held in the fabric and the word written on the high
       half; byte and halfword kernel writes end with ERROR.
     - Top bench ``test=errors``: byte, halfword, high-without-low and
       mismatched high-half writes.
     - passes
   * - R8
     - Mirrored tiles land half a track off the top's grid.
     - moderate
     - A spine of 2025 x 0.032 um and a channel of 451 x 0.024 um; tile pins
       on M5 only.
     - ``make check-floorplan`` on the placed top: every copy's pins and
       reserved M6 tracks on the top's tracks.
     - passes
   * - R9
     - The far macro row faced away from the gather band, and the gather wire
       was under-budgeted.
     - moderate
     - Far row in MX and R180; the gather budget restated at 595 ps; macro
       clocks about 50 ps early; one hold buffer per macro input at the fast
       corner.
     - The gather line of every stage report. Run ``route-1``: +77.0 ps
       after the routed ECO at the slow corner, 257.2 um of wire, with the
       macro clocks 43 ps early.
     - passes
   * - R10
     - The tile's narrow M6 straps fall between the levels' drop analyses,
       and macro power is higher than stated.
     - moderate
     - Tile supply pins are short M6 pieces at the top's feed points, at most
       10 um apart; wide straps on M5; clocks of idle macros gated.
     - The drop analysis of sign-off at both levels. Run ``release-1.0``:
       0.54% in the tile, against its share of 1.0%;
       0.51% at the top, fed at its bumps, against its
       share of 2.0%.
     - passes
   * - C1
     - The top's drop analysis has no current for the tiles, so it passes a
       mesh that drops about 4.5% with their 400 mW.
     - serious
     - The top's analysis takes each tile's power from the tile's own
       sign-off run and draws it at the tile's M6 supply pins.
     - The power and drop checks of the top's sign-off run, whose total must
       hold four tiles and the top's logic. Run ``release-1.0``: 291.4 mW,
       of which 282.9 mW are the four tiles at 70.73 mW each.
     - passes
   * - C2
     - Nothing defines what starts a frame, so after a core reset in mid-frame
       the next pixel is taken as row 0, column 0.
     - serious
     - A START command, written last, passes the whole configuration in one
       handshake and starts one frame; cost_ready stays low after a reset and
       between frames until it arrives.
     - Top bench ``test=core_reset``: no cost word is taken after a core reset
       until a new START, with cost_valid held high. The bench fails with the
       planted fault ``tests/faults/port_open_after_reset.patch``, which takes
       a cost word right after the reset.
     - passes
   * - R11
     - The tile's res_ready steers its result FIFO in the same cycle, against
       the plan's rule that both sides of every tile port are registered.
     - minor
     - Kept. The top launches res_ready from the ready flop of its result
       stage and brings it to the tile's pin within the tile's 220 ps input
       budget. The plan and the integration notes state that budget.
     - The tile's own sign-off times its side against the budget, and the
       flat timing of ``make checks`` times the whole path with the four
       tiles in place.
     - passes on ``release-1.0`` (setup +12.6 ps at SS, hold +2.6 ps at FF
       over all paths)
   * - G1
     - Hold at FF is met with +2.2 ps at the top, +4.2 ps in the tile and
       +2.6 ps flat in release 1.0, and the flow reads hold 1.4 to 2 ps
       better than sign-off, so a new layout can miss it.
     - moderate
     - The flow's routed stages extract the layout as sign-off does, which
       closed the gap to under 0.9 ps (run hold-margin); the ECO then keeps
       6 ps at both levels, and the tile's repair before routing 10 ps.
     - The slack check of each level's sign-off and the flat timing of
       ``make checks``, held to at least +5 ps at FF.
     - passes on the release build of 1.1: tile +5.7 ps, top +6.3 ps,
       flat +6.3 ps
   * - G2
     - The tile's pixel, kernel, control and result port budget had no
       mode, so the functional 220 ps bound the shift mode without saying so.
     - minor
     - The entry binds in func, and a second entry states the shift budget:
       220 ps, since the same spine registers and wire drive and take these
       ports in both modes.
     - The sdc check of the tile's sign-off in both modes.
     - passes
   * - G3
     - The tile's worst setup path (the lane multiplier, +16.0 ps) and worst
       hold path (the writer into a row-buffer SRAM's write data, +4.2 ps) had
       no statement of what the power changes do to them.
     - minor
     - The plan states that the changes touch only enables, not these paths.
       Setup repair now works to a 15 ps margin in the tile.
     - The release record compares both with release 1.0.
     - tile setup +38.0 ps (accumulator, now the worst), hold +5.7 ps on
       the same writer-to-SRAM class
   * - G4
     - The README and the release record named a tag v1.0 that the
       repository does not carry.
     - minor
     - Releases are named by commit in runs/releases.rst, with the run and
       verdicts of each.
     - runs/releases.rst
     - done
   * - E1
     - Spare flops are scan flops with SI, SE and D tied, off the chains; a
       scan check that counts every scan flop fails ("60 scan flops are on no
       chain").
     - medium
     - Spares carry the prefix ``spare_`` and stay off the chains because
       they carry no function; the scan check skips the prefix with that
       reason, and still fails on any other scan flop off a chain.
     - The scan check of the ECO's netlists in the release run, and the same
       check on the ECO tile's netlist with one spare flop renamed.
     - passes with 29 and 26 spare flops in place (8 and 44 chains); with
       the renamed flop it fails: "1 scan flops are on no chain"
   * - E2
     - The top's design file lists the tile's RTL, so a top ECO
       configuration that reuses it runs the truncating tile against old or
       new cases.
     - medium
     - Both ECO configurations run from the patched copy's root, whose
       design files list the patched RTL.
     - The top's bench on the patched copy, and the planted fault
       round_bit_from_s.patch at the top.
     - the top's bench passes on the rounding cases; the fault fails 8 of
       its 9 runs
   * - E3
     - Without a report key the top's levels check reads
       build/signoff/cva_tile/report.json, release 1.1's verdict.
     - medium
     - signoff/cva_top_round.toml names the cva_tile_round report and the
       ECO tile's views under its cva_tile macro.
     - The levels item of the top's ECO sign-off in the release record.
     - passes: "build/signoff/cva_tile_round/report.json says PASS" (run
       release-1.2)
   * - E4
     - A patch that edits a locked bench runs the edited bench in the copy,
       while the lock at the root compares the unchanged one.
     - medium
     - The patch touches no locked file; new directed cases come from the
       patched case generator, which the locked benches read at their fixed
       paths; the release run checks the lock at the project's root.
     - The release record lists the patch's files and the lock verdict.
     - the patch touches no locked file; LOCK PASS at the root (run
       release-1.2)
   * - E5
     - At shift 25 and acc = 1, "bit acc[s-1]" names acc[24], which does not
       exist: simulation gives X and equivalence takes either value.
     - low
     - The round bit is bit 0 of acc[22:0] >> (s-1) for s from 1, and 0 at
       s = 0.
     - Directed passes at shifts 0, 1, 22, 23, 24 and 31 in the tile cases,
       and the model's unit tests at those shifts.
     - the tile bench passes on them
   * - H1
     - Release 1.1's commit carried the top's sign-off record typed from a
       run that had not finished.
     - minor
     - From 1.2 on the record of a release commit is written by --record of
       a finished run of the same content.
     - runs/release-1.2.rst names the runs that wrote the record.
     - rc-3, rc-top and rc-top-power2 wrote it before the release commit;
       the release's record check passed at both levels
   * - H2
     - No bench showed that the guard keeping the kernel reads at a pixel's
       last tap is needed; a planted fault without it passed.
     - minor
     - At a row's last pixel the next descriptor is that of the column past
       the strip, or of the row above the frame; without the guard tap 0 of
       the next row's first pixel runs with tap 26's weights. A bench of its
       own shows it.
     - tests/bench/cva_tile_guard_tb.sv with two smooth-base cases, and the
       fault tests/faults/kernel_skip_no_pixel_end_guard.patch in the tile's
       ECO configuration.
     - passes on the design; the fault fails at row 1 and row 2, column 320
   * - H3
     - Five mutants survive (three in the tile's control, two at the top)
       with neither a test nor a proof.
     - minor
     - Each gets a test in a bench file of its own or a proof against the
       design.
     - tests/mutants: for 93, 95, 102 and 100 an invariant of the design,
       proved by k-induction (``make mutant-proofs``, in CI), and a fault
       that each proof must catch in the ECO configurations.
     - four proved (100 under one stated assumption); 28 open, with neither
       test nor proof
   * - H4
     - The tile's functional mode holds scan_en low, so its chain ends are
       untimed there, while the top times them through the tile's views;
       one layout missed the top's budget by 122 ps.
     - minor
     - One rule for both levels: the functional mode times every chain end
       at the core clock. The tile's ECO configuration frees scan_en after
       its func constraints, bounds paths from scan_en by the shift mode's
       room, and holds the chain ends to 350 ps outside the tile, what the
       top used on them in release 1.1.
     - The port budgets of the tile's ECO sign-off in func.
     - passes: scan_out[6] +46.3 ps and the scan_in ends met with 350 ps
       outside the tile (run release-1.2)
   * - H5
     - The tile's drop rose from 0.54% to 0.74% while its power fell.
     - minor
     - Traced to one SRAM clock leaf at the end of a rail segment fed by a
       single via stack (runs/tile-drop.rst); the grid is unchanged and the
       ECO's cells do not touch it, so no fix.
     - The drop check of the tile's ECO sign-off.
     - 0.75% at the same clock leaf (run release-1.2)
   * - K1
     - No registered select exists: the read data register loads in the
       address phase from the haddr decode, and the only registered address
       (pending_address) comes a cycle late and is shared by ID and CONFIG.
       Spares driven by it would flip bits 0 and 1 of the next transfer.
     - high
     - The select is the address-phase term, found in 1.2's netlist as the
       net ``_17014_`` (AND4 ``_32070_``), which alone drives ID bits 14, 22
       and 30: bit 0's OA211 takes ``_16977_ AND NOT _17014_`` and bit 1's D
       pin ``_16991_ OR _17014_``, from three spares of group 19.
     - The top bench's ID reads (single, in a burst, after a write) on the
       metal stage's netlist; the equivalence proof of that netlist against
       the patched RTL; sign-off's equiv and rtl checks.
     - ID reads 0x43564132 in every ID read of the top bench on the 1.3 copy; the metal stage's netlist proved equal to the patched RTL; equiv and rtl pass (runs rc13 and release-1.3)
   * - K2
     - The flow cannot hold wires: 1.2's top ECO rerouted 42 nets for 26
       tie nets, so a metal stage built the same way would fail base_layers
       and the layers above M4 and could move hold-critical wires.
     - high
     - A scratch session from the DEF holds every other net as special
       wiring, routes the changed nets on M2 to M4, and the wiring is spliced
       into the start DEF; the select keeps its wiring and gains a branch. No
       filler step and no repair.
     - The frozen check with base_layers and V4 to M9, its nets_rerouted
       against the estimate, and hold at FF from the new extraction.
     - frozen passes 16 of 16 with nets_rerouted 7 as estimated; hold at FF +6.3 ps at the top and in the flat timing (runs rc13 and release-1.3)
   * - K3
     - The judging bench is outside the lock: the copy's top bench is
       patched and ``signoff lock`` cannot judge the copy.
     - high
     - scripts/check_copy.py compares the copy's tb/ and limit files with the
       root's and fails on any difference but the one ID line.
     - The check in CI and in the release run; its unit tests, and a copy
       with a second changed line in the top bench.
     - passes on the 1.3 copy (8 locked files, the ID line allowed); fails on a second changed line of the top bench
   * - K4
     - CI time: 1.3 adds a third copy, its synthesis and benches, a top
       proof and a routing stage.
     - medium
     - The metal stage routes only the changed nets (20 s), the copy's
       benches run beside the 1.2 ECO, and nothing had to move to ``make
       signoff``.
     - The CI time of a clean clone, in the README.
     - 25.4 minutes for a clean clone of 065734e beside the release run, 24.1 minutes for one of 27655d9 alone
   * - K5
     - 1.2's base layers were not pinned: only 1.1's sums were committed.
     - medium
     - eco/revision/release-1.2.sha256 holds the sums of 1.2's final DEF,
       database and GDS at both levels; make checks them before the metal
       stage. The GDS merge now writes no time stamps, so that a GDS repeats.
     - The release run's sum check.
     - the six sums match in the release run
   * - J1
     - The directed passes at shifts 22 and 23 meet only zero sums, so no
       directed case tries the round bit at a high shift.
     - medium
     - No reachable sum reaches 2^21 (the largest is 1,769,472), so sums at
       the half cannot be given at 22 or 23, and the round bit cannot change
       an output there. The 1.3 cases instead give shift 21, the highest
       shift where it can, sums of exactly 2^20 and 2^20 - 1 (228 of each).
     - The tile bench in the 1.3 copy, and the planted fault
       ``round_bit_high_shifts`` (round bit dropped at shift 21) in
       cva_tile_round.toml there.
     - caught by the new cases (tile_rows2, pass 0, column 320) and by no case of 1.2
   * - J3
     - Mutant 28 of the top has neither test nor proof, and mutant 100's
       proof assumes that pass_end_taken stays low for 64 cycles after a
       tile start.
     - medium
     - Mutant 28 changes no port in any cycle, so no bench can see it and
       it uses no freedom of timing that doc/interface.rst would have to
       state: a proof shows its pixel bus equal to the design's, resting on
       a tile taking every pixel inside a row and on a pass opening on an
       empty pixel bus. Release 1.3 assumed the second; a later commit on
       main proves it (pass_opens_empty, with the tile claim
       pass_pixels_taken). The pass-end assumption is proved for the
       unchanged RTL.
     - ``make mutant-proofs`` (ten proofs since that commit, eight in
       release 1.3, in CI); four faults in cva_top_revision.toml, one
       against each proof that 1.3 added, and two more in tests/mutants run
       by hand against the later proofs.
     - the eight proofs of 1.3 pass in 3.6 min and each fails on its fault;
       the ten proofs pass in 4.3 min, and both later ones fail on their
       faults
   * - J5
     - cva_top_round.toml said the chain ends are held still in func,
       against the rule of 1.2.
     - minor
     - Both top configurations now say that the chain ends are timed in
       func at the core clock with 0.1 ns at the port.
     - Reading the configurations.
     - done
   * - M1
     - The lane multiplier is not in the plan's table: operand and weight
       registers to the product register read +16.0 ps in 1.0 and about
       -27 to -49 ps at 625 ps, and a stage after the product register does
       not touch it.
     - high
     - The kernel bank Booth-encodes the weights a cycle ahead into the
       weight register, one copy for each pair of lanes, so the product
       stage only selects and adds. Carry-save products were not needed.
     - The product registers' slack at the first 2.0 placement and at
       sign-off.
     - synthesis at 625 ps: -20.6 ps before, +9.6 ps after; the routed tile's worst path is no longer in the lanes (+56.2 ps, runs grade-2 and rc20)
   * - M2
     - The gather change is already built: its selects have been registered
       one-hot a cycle ahead since the first commit, and the path reads
       about +11 ps at 625 ps with ideal clocks.
     - high
     - The budget is restated from the measured path, the levers are the
       layout's (macro clock lead, the six stages' cells, the far row's
       wire), and a placed gather slack of +15 ps is the first gate.
     - The gather and macro input slacks at each 2.0 placement and at
       sign-off (runs/grade-1.6.rst).
     - +29.2 ps at the first 2.0 placement (278 um of wire), +97.2 ps routed, with a macro lead of 47.0 ps at SS (run grade-2); no lever was needed
   * - M3
     - Paths that already miss are left out: the soft-argmin, the tile's
       chain end at 350 ps outside (-18.3 ps at 625 ps), and port insides of
       370 and 350 ps instead of 350 and 330.
     - high
     - Release 1.3 was timed at 625 ps first (runs/grade-timing.rst), and
       the stages were chosen from its list of groups under +80 ps. The
       chain ends get 300 ps outside the tile, the port insides are 350 and
       330 ps. The timing showed the soft-argmin's first sums (-42.2 ps)
       worse than s2_twos to s3_moment (+47.8 ps), and out_ready not
       registered at its pin (-32.5 ps).
     - The grade-timing run, and the flat timing at sign-off.
     - run grade-timing lists every group; the tile's sign-off at 625 ps and the flat timing (+31.7 ps setup, +6.7 ps hold) pass (run rc20)
   * - M4
     - Registering pix_ready at the fork repeats pixels: the row wrap's
       rising ready would let a tile take word 640 twice.
     - high
     - A two-entry pixel stage at each tile port at the top, whose ready to
       the fork is a register. The tile's pix_ready keeps its meaning, which
       the locked tile testbench fixes. The proofs west_onward_stuck and
       pass_opens_empty count the stages' words, and fork_waits_both, no
       fault with two entries, gave way to fork_offers_held.
     - The top testbench's row-wrap cases, the whole-frame run, the pixel
       bus testbench, and the proofs with their faults.
     - row-wrap cases pass; 13.538 cycles a pixel over a whole frame at
       P = 1 (1,024,000 results checked); ten proofs pass
   * - M5
     - The floorplan derives the outline, so above 4,917 um2 of cells it
       draws 246.24 x 164.16 um and the drop-in fails.
     - medium
     - The outline is given, and the 2.0 tile's synthesized cells are held
       to 4,917 um2 at the first synthesis.
     - The first 2.0 synthesis's area and the frozen outline check.
     - 4,493 um2 at the first 2.0 synthesis (run grade-2); the frozen outline, pins and pin order pass at the tile (run rc20)
   * - M6
     - The power goals would scale the fixed SRAM allowance: 72.1 mW a tile
       would let the Liberty energy a pixel rise 11%.
     - medium
     - 68.5 mW a tile and 283.0 mW at the top, the allowance unscaled.
     - The power goals in both configurations.
     - tile 61.50 mW against 68.5 mW (run rc20); top 254.31 mW against 283.0 mW (run rc20)
   * - M7
     - The grade's period is not locked: 625 ps stands only as a goal in
       the project's configurations.
     - medium
     - Not adopted. The locked limits hold the specification's targets,
       whose core period of 689.66 ps is the longest allowed; the grade is
       held by its goal on period_ns in both configurations.
     - The period goal in both configurations.
     - period_ns 0.625 meets its goal at both levels (run rc20)
   * - J2
     - The layout repaired the tile with constraints other than sign-off's:
       from 1.2 only sign-off freed scan_en and held the chain ends.
     - medium
     - One set of constraints per level and mode, read by synthesis, the
       layout's repair and sign-off. The tile's functional constraints free
       scan_en and give the chain ends 300 ps.
     - The sdc and constrained checks, and the flow's reports.
     - sdc, constrained and slack pass in the tile's sign-off with the one functional file (run rc20)
   * - J4
     - A register between the requantizer's shift and saturate would still
       decode the round bit's position from the shift in the same cycle.
     - medium
     - The round mask, the saturate mask and the shift are loaded when the
       pass starts, since they depend only on the layer.
     - The tile testbench's rounding cases and the planted rounding faults.
     - the tile bench passes; the three rounding faults are caught
   * - L1
     - main's doc/interface.rst gave 1.2's ID rows, and 1.3's were only in
       a build copy.
     - minor
     - The root's notes give 0x43564132 and name 0x43564131 as the value of
       releases 1.0 to 1.2.
     - ``signoff lock`` at the root, whose top bench expects "CVA2".
     - done
   * - L2
     - The two newest proofs' planted faults ran by hand only.
     - minor
     - Both join the sign-off configurations (port_closes_late against
       pass_opens_empty at the top, last_row_unwritten against
       pass_pixels_taken in the tile).
     - The faults check of each level.
     - both faults are caught: the tile's faults check 13 of 13, the top's 13 of 13 (run rc20)
   * - L3
     - The README's status had grown to four releases of columns.
     - minor
     - The README gives 2.0 beside 1.3, and the older columns moved to
       runs/releases.rst.
     - Reading the README.
     - done
