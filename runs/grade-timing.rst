Release 1.3 at 625 ps
=====================

Run ``grade-timing``. Release 2.0 runs the core clock at 625 ps (1.6 GHz) at
SS, 0.63 V and 100 C. Before any RTL change we timed release 1.3's routed
layouts as they stand at that period and listed every endpoint group under
+80 ps, which is the 64.66 ps that the period loses plus the flow's 15 ps
margin. The pipeline stages of 2.0 are chosen from this list.

What was timed
--------------

The tile is release 1.2's ECO tile (``12_eco``), which the 1.3 sign-off read
through cva_tile_round in the 1.3 copy. The top is the metal stage
``13_revision``. Both came from the build folder of run release-1.3, with the
netlists written from their final databases and their own extraction, which is
byte for byte sign-off's. ``make grade-timing`` times three levels in OpenSTA
with sign-off's settings (propagated clocks, on-chip variation, parasitics
read before the constraints so that the port budgets refer to the register
nearest the mean clock arrival):

- the tile alone, with its functional and chain-end constraints,
- the top, with the tile's slow and fast timing views,
- the top and its four tiles flat, with the tile's SPEF at each instance and
  the 10% derate on the tiles' kernel SRAMs that our flat timing check adds.

The constraints are copies of 1.3's with the core period at 625 ps and the
set_max_delay on the clk-hclk crossings and on rst_n at 625 ps. Everything
else is kept: the 5% OCV derates, 20 ps of setup uncertainty, the SRAMs' 10%,
and the port budgets as absolute delays (220 ps outside the tile ports, 255 ps
for cost input and out_ready, 275 ps for the outputs, 100 ps for the top's scan
ports). The tile's chain ends get 300 ps outside instead of 350 ps.

The same target at 689.66 ps with 350 ps at the chain ends (run
``grade-timing-689``) gave setup of +15.2 ps at the tile and +19.0 ps at the
top, equal to sign-off's in run release-1.3, and +15.1 ps flat (our flat check
in that run read +14.7 ps). At 625 ps the worst ends at every level moved by exactly
64.66 ps. The tile's chain end read +45.7 ps against sign-off's +46.3 ps,
because this session has no database from which to leave the macros out of
the mean clock arrival and so picks another reference register. Port ends can
differ from sign-off by that much.

Results
-------

============ ============ =========== ============ ============ ==========
Level        Setup at SS  TNS (ps)    Ends under 0 Ends under   Hold at FF
                                                   +80
============ ============ =========== ============ ============ ==========
cva_tile     -49.5 ps     -2,925      266          1,327        +6.8 ps
cva_top      -45.6 ps     -481        19           568          +6.3 ps
flat         -49.6 ps     -12,180     1,089        5,701        +6.3 ps
============ ============ =========== ============ ============ ==========

Hold at FF does not depend on the period and reads as in run release-1.3. The
flat list holds 1,085 ends under 0, four fewer than the timer's count of
failing ends. Those four were not traced.

Groups of the tile alone (slack in ps, start points with their number of ends):

=========================================== ====== ===== === ==========================================
Group                                       Worst  <+80  <0  Start points
=========================================== ====== ===== === ==========================================
requantizer (low, saturate)                 -49.5  128   56  u_seq.shift (119), lane back (9)
lane accumulator, back                      -26.7  285   84  lane product (226), product_first (49),
                                                             front (10)
lane product registers (multiplier)         -21.3  634   125 u_gather.operands (567),
                                                             u_kernel.weights (67)
base window descriptor_next                 -3.1   4     1   u_seq.tap_column, ring_slot,
                                                             u_basewin.fetch_select
gather operand registers                    +13.9  98    0   row-buffer rd_out (98)
tile input ports (220 ps outside)           +20.8  63    0   rst_n (47), pix_valid (11), res_ready (4)
row-buffer address, enable, write registers +23.8  34    0   u_fifo.read_pointer (30), u_seq.tap_depth,
                                                             u_writer.column
chain start, scan_in (300 ps outside)       +27.2  1     0   scan_in[0]
base window tail, from the row buffer       +29.2  32    0   row-buffer rd_out (32)
chain ends, scan_out (300 ps outside)       +31.1  4     0   u_fifo.res_data (2), u_fifo.entry,
                                                             u_writer.base_collect
u_writer and u_seq control registers        +50.5  10    0   u_fifo.read_pointer, u_writer.column,
                                                             u_seq.state
row-buffer SRAM pins (wd_in)                +65.8  19    0   u_rowbuf.base_select (13),
                                                             u_writer.base_write_data (6)
clock gate enables                          +68.5  15    0   u_gather.select_zero (8),
                                                             u_writer.ready_delayed (4),
                                                             u_fifo.read_pointer (3)
=========================================== ====== ===== === ==========================================

Groups of the top with the tile's timing view:

=========================================== ====== ===== === ==========================================
Group                                       Worst  <+80  <0  Start points
=========================================== ====== ===== === ==========================================
fork clock gate enables                     -45.6  4     2   u_tile2/pix_ready, u_tile0/pix_ready
stage clock gate enables (east stage)       -45.2  5     2   u_tile3/pix_ready, u_tile1/pix_ready,
                                                             u_result_stage3.skid_valid
soft-argmin s2 sums (fours, twos, even,     -42.2  21    13  u_softargmin.s1_weight (21)
odd)
out_ready input (255 ps outside)            -32.5  8     2   out_ready
soft-argmin s1_weight                       +8.5   31    0   u_merge.u_stage.main_data
soft-argmin divider (div_rest, quotient,    +16.2  81    0   div_total, div_rest, s4_total
out_disparity)
pixel fork and stage registers              +22.4  39    0   u_west_stage.main_data (36), pix_ready (3)
u_cost_input registers                      +27.4  34    0   u_cost_input.skid_valid (32)
cost input ports (255 ps outside)           +29.7  165   0   cost_data (161), cost_valid (4)
u_merge and u_west_result registers         +33.8  63    0   u_merge.column, turn, u_west_merge.turn
chain starts into the tiles' views          +37.5  4     0   scan_in
other clock gate enables                    +45.2  5     0   u_frame_control.tile_start,
                                                             u_west_merge.turn
soft-argmin s3_moment                       +47.8  3     0   u_softargmin.s2_twos
chain ends, scan_out (100 ps outside)       +48.8  11    0   u_tile*/scan_out through the tile views
u_frame_control registers                   +50.7  5     0   u_core_link.state, u_frame_control.state
soft-argmin s3_total                        +57.8  2     0   u_softargmin.s2_even
output ports and cost_ready (275 ps)        +57.9  40    0   u_output.out_data
u_distributor, u_output registers           +67.8  40    0   tail_pending, read_pointer
tile rst_n pin of the view                  +75.5  1     0   u_strip_port3.tile_rst_n
kernel store SRAM pins                      +79.7  1     0   u_kernel_store.reading
=========================================== ====== ===== === ==========================================

The flat timing gives the same groups, the tile's counted in all four tiles
(2,536 product ends, 1,140 accumulator, 512 requantizer, 368 gather). Where it
differs from the two levels alone:

=========================================== ====== ===== === ==========================================
Group, flat                                 Worst  <+80  <0  Start points
=========================================== ====== ===== === ==========================================
fork clock gate enables                     -49.6  4     2   u_tile2, u_tile0 u_writer.pix_ready
stage clock gate enables                    -49.2  5     2   u_tile3, u_tile1 u_writer.pix_ready
out_ready input                             -37.5  8     3   out_ready
chain starts, top scan_in to a tile's first -5.1   20    1   scan_in[12] to u_tile0 in_data[147]/SI
flop
gather operand registers                    +16.0  368   0   row-buffer rd_out
cost input ports                            +24.8  292   0   cost_data, cost_valid
output ports and cost_ready                 +62.9  21    0   u_output.out_data
=========================================== ====== ===== === ==========================================

The paths named in the plan
---------------------------

============================================= ======== ======== ======== ===========================
Path                                          Tile     Top      Flat     Plan's estimate at 625 ps
============================================= ======== ======== ======== ===========================
(1) gather, read address to operand register  +13.9             +16.0    about +12
(2) lane multiplier to product register       -21.3             -21.2    -27 to -49
(3) accumulator, product to back              -26.7             -26.7    about -27
(4) requantizer, shift to saturate            -49.5             -49.5    about -50
(5) soft-argmin s2_twos to s3_moment                   +47.8    +47.8    about -46
(5) soft-argmin s1_weight to the s2 sums               -42.2    -42.2    not listed
(6) u_tile2 pix_ready to the east fork's gate          -45.6    -49.6    about -46
(7) tile chain ends, 300 ps outside           +31.1                      about -18 at 350 ps
(8) cost input, 255 ps outside                         +29.7    +24.8    350 ps inside
(8) outputs and cost_ready, 275 ps outside             +57.9    +62.9    330 ps inside
(8) out_ready, 255 ps outside                          -32.5    -37.5    330 ps inside
(9) clk to hclk, set_max_delay 625 ps                  +528.7   +528.7
(9) hclk to clk, set_max_delay 625 ps                  +91.6    +91.6
============================================= ======== ======== ======== ===========================

(1) The worst gather path starts at bank 3, macro 2 and ends at
u_gather.operands[65]: 239.8 ps of access, four gates and a repeater
(AO22, OR3, AO22, OR4, BUF) of 333.6 ps with their wire, and 26.0 ps of setup.
The macro clock reaches the macro's clk pin at 213.7 ps (late derate) and the
operand register at 256.4 ps late or 222.0 ps early, so the branch leads by
42.7 ps at equal derate and by 8.3 ps as the check takes it. The macro inputs
have +65.8 ps (tile) and +69.3 ps (flat) against the lead, at u_rowbuf.base_select
to wd_in[47].

(4) Of the 56 requantizer ends under 0, 52 start at u_seq.shift and pass the
decode of the round and saturate masks into low and saturate. The other four
start at the accumulator.

(5) The three-operand sum into s3_moment has +47.8 ps. The four-operand sums
from s1_weight into s2_fours, s2_twos, s2_even and s2_odd are the short ones,
with -42.2, -37.0, -36.1 and -30.3 ps, so the soft-argmin's stage belongs
there and not in the s3_moment sum.

(7) The tile's chain ends read +31.1 ps at 300 ps outside (-18.9 ps at the
350 ps of 1.3). Flat, the top's scan_in[12] reaches u_tile0's first flop
(in_data[147]/SI) with -5.1 ps: 100 ps outside, 40.4 ps at the port,
136.2 ps of repeaters across the top and 223.1 ps from the tile pin through
the input buffer and two INVx1 to SI. The other chain starts have at least +20.3 ps. At the top the chain
ends are timed only through the tile's views, because scan_en held at 0
blocks their output gates in the flat netlist.

(8) out_ready is not registered at its pin. It feeds the free-entry count of
the output buffer through two full adders to u_output.in_ready, 291 ps of
logic after its 255 ps outside. The capturing register's clock also arrives
59.6 ps before the mean arrival that the budget counts from.

(6) pix_ready through the forks
-------------------------------

Each tile's pix_ready reaches both gates of its fork and, through the fork's
in_ready, the east stage's main and skid gates. Flat, the worst path of each
tile, split at the tile pin (arrivals in ps from the launch edge):

====== ========================== ======= ============ ============= ======= ========= ======
Tile   End                        Launch  At the tile  Past the      At the  Required  Slack
                                  clock   pin          top's         end
                                                       repeaters
====== ========================== ======= ============ ============= ======= ========= ======
0      east stage main gate ENA   511.2   752.1        752.1         880.8   873.0     -7.8
1      east stage main gate ENA   506.2   764.9        764.9         899.6   872.9     -26.7
2      east fork gate a ENA       514.4   742.8        787.5         902.5   852.9     -49.6
3      east stage skid gate ENA   513.3   731.7        755.2         911.0   861.8     -49.2
====== ========================== ======= ============ ============= ======= ========= ======

To the fork's own gates the tiles read +11.9, +28.6, -49.6 and -36.9 ps, and
to register D pins (west and east stage skid_valid and ready_q) +85.4, +64.1,
+25.4 and +18.4 ps. The top alone reads 4.0 to 6.3 ps better than flat on
each of these paths.

The worst path, u_tile2 to u_east_fork.u_a_gate::

  514.4 ^ u_tile2/u_writer.pix_ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
  622.9 v u_tile2/u_writer.pix_ready$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
  687.5 ^ u_tile2/_33859_/Y (INVx1_ASAP7_75t_R)
  742.8 ^ u_tile2/output3648/Y (BUFx2_ASAP7_75t_R)
  763.7 ^ rebuffer4636/Y (BUFx6f_ASAP7_75t_SL)
  787.5 ^ rebuffer2837/Y (BUFx2_ASAP7_75t_SL)
  795.8 v remap4774/Y (NOR2x1_ASAP7_75t_SL)
  840.0 v remap4775/Y (AO22x1_ASAP7_75t_R)
  881.7 v _28141_/Y (OR3x1_ASAP7_75t_L)
  900.6 ^ _28142_/Y (INVx2_ASAP7_75t_SL)
  902.5 ^ u_east_fork.u_a_gate.u_icg/ENA (ICGx5p33DC_ASAP7_75t_R)
  969.9 capture clock, -20.0 uncertainty, +18.2 CRPR, -115.2 setup: 852.9 required

The tile spends 228.4 ps from its register's clock to its pin, the top's
repeaters from the pin to the fork 44.7 ps, and the fork's logic 115.0 ps,
against a clock gate enable setup of 115.2 ps. With a skid stage at the top
next to each tile, the path left is the tile pin, a short wire and the
skid's two gates of ready logic (as the fork's first two here, NOR2 and AO22,
52.5 ps) into its own clock gate. Taking 3 ps of wire and the earliest
required time of the pixel clock gates (852.9 ps), that estimate comes to
+45.3, +32.5, +54.6 and +55.6 ps for tiles 0 to 3. It stays under +80 ps, so
the clock gate's placement near the tile pin and the tile's output drive
(INVx1 and BUFx2, 119.9 ps) remain on the list. Against a register D pin
instead of a clock gate the same path has more than +150 ps.

Repeating the run
-----------------

``make grade-timing`` takes GRADE_PERIOD, GRADE_CHAIN_END and GRADE_LIMIT,
and GRADE_RELEASE for the build folder of the release (build/release-1.3 by
default). Six sessions took 17 minutes with four threads, the flat ones about
seven minutes each. The target stops before any session when a file is
missing, as it did when pointed at a top stage that does not exist::

  $ make grade-timing GRADE_TOP=build/release-1.3/revision/build/cva_top/14_none
  grade-timing: build/release-1.3/revision/build/cva_top/14_none.odb is missing
  make: *** [mk/grade_timing.mk:25: grade-timing] Error 1

It also stops when the copied constraints do not carry the new period on the
clock, the crossings and rst_n, or the new chain-end budget.

Not timed
---------

The shift mode, the typical corner and sign-off itself were not run at
625 ps. The top's timing views are release 1.2's tile views. Their arcs do
not depend on the period, but a tile path that ends at its own pins is timed
at the top only through them. Hold was read only as the worst end at FF.
