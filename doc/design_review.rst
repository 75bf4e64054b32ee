Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it, in three passes: normal operation; limits,
errors and mode changes; and budgets. A later reading of the plan added the
two cases at the end. Each row gives the failing case as it was shown, the
fix that went into the plan, and the test or run that covers it.

=== ========================== ======== ======================================= =============================== =================================
#   Failing case               Severity Fix                                     Covered by                      Status
=== ========================== ======== ======================================= =============================== =================================
R1  After reset, or a change   serious  At each frame start the top sends       top bench: ``test=first_frame`` open until the bench runs
    of kernel set or pass               layer 0 of the captured set before the  (first frame after reset, then
    count, pass 0 swaps in a            first pass starts; in pass p it sends   a frame with another set and
    next-layer SRAM that                layer p+1 only while p < P-1            pass count)
    nothing wrote
R2  A two-flop synchronizer on serious  hresetn is released on hclk, timed as   top bench: ``test=fabric_reset``
    hresetn keeps the slave in          an hclk input and used directly as the  (write and read in the first
    reset for two cycles after          fabric's synchronous reset              cycle after hresetn ends)
    the bus has left it, so a
    write in that cycle is lost
R3  Toggle handshakes with     serious  Four-phase handshakes idle at 0, held   top bench: ``test=core_reset``
    reset registers invent,             data without reset, requests only with  and ``test=fabric_reset``
    repeat or lose transfers            the synchronized acknowledge low;       (each reset alone in mid-traffic
    when one domain resets              the fabric ends a pending access with   and during a kernel write)
                                        ERROR once it sees the core in reset
R4  A fixed-order merge with   moderate Result FIFOs of four or more results;   top bench: ``test=workload``
    one- or two-entry FIFOs             the gather enables only the addressed   (cycles a pixel with random
    lets each tile's bank               macro of each bank                      bases)
    stalls stop all four
R5  The bottom edge was row    moderate Rows -1 and H are zero; row H-1 is      top bench: frames of 1, 2 and 4
    800, so a short frame               computed without further input          rows; the model at 800 rows
    waits for a row that never
    comes
R6  "The other kernel set" was moderate STATUS names the held set; kernel      top bench: ``test=ahb_errors``
    undefined before the next           writes to it while a frame runs end
    frame captured it                   with ERROR
R7  A byte write into a 64-bit moderate Low half held in the fabric, the word   top bench: ``test=ahb_errors``
    kernel word without a write         written on the high half; byte and
    mask destroys its other             halfword kernel writes end with ERROR
    bytes
R8  Mirrored tiles land half a moderate Spine of 2025 x 0.032 um and channel of floorplan check script; the
    track off the top's grid            451 x 0.024 um; tile pins on M5 only    top's placement
R9  The far macro row faced    moderate Far row in MX and R180; gather budget   placed timing at the slow
    away from the gather band,          restated at 595 ps; macro clocks about  corner: gather path slack and
    and the gather wire was             50 ps early; one hold buffer per macro  wire length, at every placement
    under-budgeted                      input at the fast corner
R10 The tile's narrow M6       moderate Tile supply pins are short M6 pieces    the drop analysis at both
    straps fall between the             at the top's feed points, at most 10 um levels
    levels' drop analyses, and          apart; wide straps on M5; idle macro
    macro power is higher than          clocks gated
    stated
C1  The top's drop analysis    serious  The top's analysis takes each tile's    the top's sign-off run (power
    has no current for the              current from the tile's own sign-off    and drop at the top)
    tiles, so it passes a mesh          run, drawn at its M6 supply pins; the
    that drops about 4.5%               analysed total is checked against four
    with their 400 mW                   tiles plus the top's logic
C2  Nothing defines what       serious  A START command, written last, passes   top bench: ``test=core_reset``
    starts a frame, so after a          the whole configuration in one          (no cost word taken after a
    core reset mid-frame the            handshake and starts one frame;         core reset until a new START)
    next pixel is taken as row          cost_ready stays low after a reset and
    0, column 0                         between frames until it arrives
=== ========================== ======== ======================================= =============================== =================================
