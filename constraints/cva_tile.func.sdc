# cva_tile, functional mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 689.66 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Functional mode holds scan_en low: the scan muxes pass D, the clock gates
# follow their enables and the SRAM enables are free.
set_case_analysis 0 [get_ports scan_en]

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
# then takes the top register's clock-to-output (about 100 ps at SS), one
# buffer and up to 40 um of spine wire (about 45 ps), and up to 30 ps of skew
# between that register and the tile's mean arrival: about 175 ps. An output
# takes the same wire and skew and the top register's setup (about 30 ps):
# about 105 ps. Both get 220 ps, which leaves the tile 450 ps of the period
# after uncertainty. Scan pins are on the top's south edge, so a chain end also
# crosses the channel and the spine (up to 430 um, about 150 ps) on top of the
# top's own 100 ps scan budget: 250 ps.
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

# Scan chains
# scan_en holds the chains still, so these budgets only keep the first and
# last flop of each chain timed.
set_input_delay {*}$core -max 250 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
