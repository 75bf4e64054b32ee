# cva_tile, functional mode (times in ps, loads in fF)

# Clock
set core_period 625
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every tile port is registered inside the tile, and the top's register for it
# sits in the spine next to the tile's port edge. Outside the tile, an input
# takes the top register's clock-to-output, one buffer, up to 40 um of spine
# wire and the skew between that register and the tile's mean arrival. These
# do not shrink with the period, and on release 1.3's routed top they came to
# at most 219 ps (kern_data) and 210 ps (pix_data) at SS. An output takes the
# same wire and skew and the top register's setup, about 90 ps on res_data,
# and pix_ready and res_valid also pass the top's handshake logic. Both keep
# 220 ps, which leaves the tile 385 ps of the 625 ps period after uncertainty.
# Release 1.3's tile needed up to 364 ps of it, from res_ready into a clock
# gate's enable, and 349 ps on rst_n.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Pixel, kernel and control inputs
set tile_inputs [get_ports {rst_n pix_valid pix_data[*] kern_valid kern_addr[*] kern_data[*] ctl_start ctl_rows[*] ctl_shift[*] res_ready}]
set_input_delay {*}$core -max 220 $tile_inputs
set_input_delay {*}$core -min 0 $tile_inputs

# Results and status outputs
set tile_outputs [get_ports {pix_ready ctl_busy res_valid res_data[*]}]
set_output_delay {*}$core -max 220 $tile_outputs
set_output_delay {*}$core -min 0 $tile_outputs

# Scan enable
# scan_en is left free in this mode. The tile's timing views are written from
# these constraints, so the top times every chain end against the core clock,
# and the tile has to hold its chain-end budget on the same arcs: scan_in to
# the first flop's SI pin, and the last flop through its output gate to
# scan_out. With a case on scan_en the output gates would be constant, and a
# slow last flop would stay hidden until the top is timed.
#
# scan_en never switches while the core clock runs, and the top holds it at 0,
# so paths that start at scan_en get a bound instead of the core period. It
# moves only on the tester's 100 MHz timing, so it gets the room of the shift
# mode: its 10 ns period less the 4.5 ns that the shift constraints leave
# outside the tile. At the core period the tree to the scan muxes, clock
# gates, SRAM enables and output gates, built for the shift clock, would miss
# by several hundred ps. Hold stays timed as usual.
set_max_delay 5500 -ignore_clock_latency -from [get_ports scan_en]

# Scan chain ends
# The top spends up to 283 ps outside the tile on a chain end at SS (its own
# scan budget, the pins on its south edge, the channel and the spine), as
# measured on release 1.3's top. The tile's chain ends get 300 ps, so that a
# slow chain end fails here first.
set_input_delay {*}$core -max 300 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
