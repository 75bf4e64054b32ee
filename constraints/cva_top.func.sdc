# cva_top, functional mode (times in ps, loads in fF)

# Clocks
set core_period 625
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2857.14 [get_ports hclk]
set_clock_uncertainty -setup 80 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Mode
# Functional mode holds scan_en low: the scan muxes pass D, the clock gates
# follow their enables and the SRAM enables are free. scan_en is a static pin
# here, so it has no budget in this mode; the shift mode times its tree.
set_case_analysis 0 [get_ports scan_en]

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

# clk: cost input
set cost_inputs [get_ports {cost_valid cost_data[*]}]
set_input_delay {*}$core -max 255 $cost_inputs
set_input_delay {*}$core -min 0 $cost_inputs
set_output_delay {*}$core -max 275 [get_ports cost_ready]
set_output_delay {*}$core -min 0 [get_ports cost_ready]

# clk: result output
# out_ready comes back from the receiver of the result port, so it takes the
# output's 275 ps rather than the cost input's 255 ps. That leaves 350 ps
# inside for the cost input and 330 ps for the result port.
set result_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -max 275 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max 275 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# clk: scan chains
# scan_en holds the chains still, so these budgets only keep the first and
# last flop of each chain timed. Chain 11 holds the hclk registers.
set fabric_chain 11
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  if {$chain != $fabric_chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# hclk: AHB-Lite slave
# hresetn is released synchronously to hclk, so it is timed as an AHB input.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1400 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1400 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# hclk: scan chain 11
set_input_delay {*}$fabric -max 100 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max 100 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# Crossings between clk and hclk
# Every crossing is a four-phase handshake whose request and acknowledge pass
# two-flop synchronizers, with the data held still in the source domain. The
# path must still arrive within one core period so that the data settles before
# the synchronized request is seen, and hold has no meaning between the two
# asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous core reset
# rst_n reaches only the first stage of its two-flop synchronizer. It is bound
# to one core period like the crossings, and has no hold check because its
# edges come at any time.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
