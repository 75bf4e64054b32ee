# cva_top, scan shift mode (times in ps, loads in fF)

# Clocks
# The tester drives both clock ports at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 80 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Mode
# scan_en is left free, so this mode times shift (scan_en high: the scan muxes
# pass SI, every clock gate is open and every SRAM enable is off), the capture
# cycles at the tester's clock, and scan_en itself switching between them.
# Its tree to the scan muxes, clock gates, SRAM enable gates, scan output gates
# and the four tiles' scan_en pins is timed for setup and hold from the port.

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# clk: scan chains and scan_en
# The tester takes 40% of the shift period on each side. Chain 11 holds the
# hclk registers. The tiles' own constraints leave 4500 ps outside the tile
# for scan_en, so the top's tree to their pins may take 500 ps.
set fabric_chain 11
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  if {$chain != $fabric_chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 4000 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# clk: cost input and result output, with their functional budgets
set cost_inputs [get_ports {cost_valid cost_data[*]}]
set result_outputs [get_ports {cost_ready out_valid out_data[*]}]
set_input_delay {*}$core -max 255 $cost_inputs
set_input_delay {*}$core -min 0 $cost_inputs
set_output_delay {*}$core -max 275 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max 275 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# hclk: scan chain 11 and scan_en
# scan_en also reaches chain 11, the fabric's clock gates and scan_out[11], so
# the tester's 4000 ps are given against hclk as well, and each domain's loads
# get their hold check against their own clock.
set_input_delay {*}$fabric -max 4000 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max 4000 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]
set_input_delay {*}$fabric -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# hclk: AHB-Lite slave, with its functional budgets
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1400 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1400 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Crossings between clk and hclk
# No chain mixes the two clocks, so the functional crossings and scan_en are
# the only paths between them. The crossings keep their functional bound of
# one core period, which starts at their registers: scan_en, which the tester
# drives against both clocks, is timed at the shift period into either domain.
# Hold has no meaning between clocks that the tester may skew.
set core_period 625
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous core reset
# rst_n reaches only the first stage of its two-flop synchronizer. It keeps its
# functional bound of one core period, and has no hold check because its edges
# come at any time.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
