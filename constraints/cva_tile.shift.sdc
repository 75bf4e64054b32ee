# cva_tile, scan shift mode (times in ps, loads in fF)

# Clock
# The tester drives clk at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Shift mode holds scan_en high: the scan muxes pass SI, every clock gate is
# open and every SRAM enable is off.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan chains
# The tester takes 4000 ps on each side at the top, and the top's wire from
# its south-edge scan pins to the tile's port edge adds up to 500 ps.
set_input_delay {*}$core -max 4500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Pixel, kernel and control ports, with their functional budgets
set tile_inputs [get_ports {rst_n pix_valid pix_data[*] kern_valid kern_addr[*] kern_data[*] ctl_start ctl_rows[*] ctl_shift[*] res_ready}]
set tile_outputs [get_ports {pix_ready ctl_busy res_valid res_data[*]}]
set_input_delay {*}$core -max 220 $tile_inputs
set_input_delay {*}$core -min 0 $tile_inputs
set_output_delay {*}$core -max 220 $tile_outputs
set_output_delay {*}$core -min 0 $tile_outputs
