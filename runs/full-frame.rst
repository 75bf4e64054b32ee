A whole frame through the top's RTL
===================================

Until this run, an 800-row frame had run in the model only, and the top's
throughput came from the four-row workload case. ``make long-bench`` now
takes a whole 1280x800 frame through the RTL of cva_top against the
reference model, once with one pass and once with three (run full-frame-1,
on the RTL of commit ba6119b, unchanged at c55d2da).

The vectors are written at run time into the build folder by
model/gen_frame.py, with the vector generator's random frame and kernels and
seed 20270: 800 rows, kernel set 0, and the shift of each pass chosen as for
the committed cases (3 for the one-pass frame, 3, 4 and 6 for the three-pass
frame). The testbench, tb/cva_top_long_tb.sv, writes the
frame's layers through the kernel window, programs CONFIG and SHIFT, reads
them back, writes START and streams the frame at full rate, with cost_valid
and out_ready always high. It compares every result word, all 280 bits, in
order with the model's. Pass p+1 takes the model's raster reordering of pass
p's results, offered once the last result of pass p has been taken.

Both runs were built and run in Verilator 5.046, each run on one thread, in
BUILD=build/h2 (``make -j2 BUILD=build/h2 long-bench``, 12 min 11 s in all).

Figures
-------

Cycles are core clock cycles from the START write being put on the bus to
the frame's last result taken. Cycles a pixel are those over H x 1280 x P,
and the frame rate is 1.45 GHz over the frame's cycles.

============================= ============ ============
Figure                        P = 1        P = 3
============================= ============ ============
results checked               1,024,000    3,072,000
frame cycles                  13,863,332   41,589,836
cycles a pixel                13.538       13.538
frames/s at 1.45 GHz          104.59       34.86
steady rows, cycles a pixel   13.536       13.536 each pass
START to first cost word      73 cycles    73 cycles
vectors from the model        73 s         224 s
simulation wall time          212 s        684 s
============================= ============ ============

From the three-pass log::

  [9570401.430 ns] pass 0: 1024000 results checked, cycle 13863320
  [19136045.310 ns] pass 1: 1024000 results checked, cycle 27726572
  [28701697.470 ns] pass 2: 1024000 results checked, cycle 41589836
  FIGURE cycles_per_pixel 13.538
  FIGURE frames_per_second_1450MHz 34.86
  LONG BENCH PASS

The specification's 30 frames/s of three passes leaves 15.73 cycles a pixel.
The whole frame takes 13.538, 14% inside it, and only 0.002 more than its
steady rows. The pass boundaries, the layer broadcasts and the first and
last rows cost little at this size. The workload case's 13.52 over four rows
agrees.

What is checked
---------------

- Every result word against the model's, in order, and that the expected
  files hold exactly H x 1280 words a pass, neither fewer nor more.
- Exactly H x 1280 x P cost words are taken. After the frame's last word a
  stray word stays offered and must not be taken, and out_valid must not
  rise again.
- STATUS shows BUSY and the held set after START, and BUSY at every poll
  until the last result. BUSY falls within 16 reads after it.
- A watchdog ends the run at 30 cycles a pixel, and ``timeout`` ends it after
  LONG_BENCH_SECONDS (3600 s). A missing file, a time-out, a crash or any exit
  but 0 fails make, as does a log without the pass line.

The check was seen to fail on bad inputs, each in a copy of the build folder
given to make as LONG_BENCH_DIR:

========================================== ==========================================
Bad input                                  Outcome
========================================== ==========================================
word 512,000 of out_pass0.hex, last digit  ``result mismatch at pass 0 word 512000
                                           (row 400, i 0, strip 0)``, the changed
                                           ...0070 against the design's ...007a;
                                           bench exit 1, make fails
out_pass0.hex without its last line        ``out_pass0.hex ends before pass 0 word
                                           1023999``; bench exit 1, make fails
LONG_BENCH_SECONDS=20                      ``bench timed out after 20 s``; make fails
========================================== ==========================================

What is not checked
-------------------

- The streams run at full rate only. Gaps in cost_valid and stalls of
  out_ready over a whole frame are not run here. The short benches cover them
  over up to five rows.
- Only kernel set 0, and P = 1 and 3. P = 2 and 4 and set 1 run in the short
  benches only.
- No reset during the frame. The short bench abandons an 800-row frame after
  its first row by a core reset.
- RTL only, in a two-state simulator, so unknown values are not seen. The
  one-pass frame also passed, with the same figures, in the four-state
  simulator of the netlist checks (66 s), but that run is not part of the
  target. No netlist has run a whole frame.
- The expected words come from the same model that the design was built to,
  so a misreading shared by both would pass.

Run full-frame-2: the RTL of release 1.1
----------------------------------------

``make -j2 BUILD=build/lb long-bench`` ran the same two frames on the RTL of
commit 64cc2fd, which holds the power changes of release 1.1 (the bank mask,
the kernel-read skip, the held weights and the gated data registers), with
the same seed and vectors. Every result word matched the model, and the
figures are those of full-frame-1 to the cycle: 13,863,332 frame cycles at
P = 1 and 41,589,836 at P = 3, 13.538 cycles a pixel, 13.536 over the steady
rows of each pass, and 73 cycles from START to the first cost word.

Run full-frame-3: the RTL of release 2.0
----------------------------------------

``make -j2 long-bench`` ran the same two frames on release 2.0's RTL, with
the tile's lane, accumulator and requantizer stages, the soft-argmin cut and
the pixel stages at the tile ports, in the working tree of commit 6a61dcc.
Every result word matched the model at P = 1 and at P = 3::

  P = 1: FIGURE frame_cycles 13863398   FIGURE cycles_per_pixel 13.538
  P = 3: FIGURE frame_cycles 41590034   FIGURE cycles_per_pixel 13.538
         FIGURE pass0_steady_cycles_per_pixel 13.536 (passes 1 and 2 the same)

The stages add latency at each row and pass end, 66 cycles at P = 1 and 198
at P = 3 against full-frame-2, and leave the cycles a pixel at 13.538. At
1.6 GHz the three-pass frame takes 26.0 ms, 38.5 frames/s.
