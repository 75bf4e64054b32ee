# cva_tile, functional mode: scan chain ends at the core clock, read after cva_tile.func.sdc

# Scan enable
# Free scan_en again in this mode. The tile's timing views are written with
# scan_en free, so the top times every chain end against the core clock, and
# the tile has to hold its chain-end budget on the same arcs: scan_in to
# the first flop's SI pin and the last flop through its output gate to
# scan_out. With the case set, the output gates are constant and a slow last
# flop stays hidden until the top is timed.
unset_case_analysis [get_ports scan_en]

# scan_en never switches while the core clock runs, and the top holds it at 0,
# so paths that start at scan_en get a bound instead of the core period. It
# moves only on the tester's 100 MHz timing, so we give it the room of the
# shift mode: its 10 ns period less the 4.5 ns that the shift constraints
# leave outside the tile. At the core period the tree to the scan muxes, clock
# gates, SRAM enables and output gates, built for the shift clock, would miss
# by about 630 ps. Hold stays timed as usual.
set_max_delay 5500 -ignore_clock_latency -from [get_ports scan_en]

# Chain-end budget
# In release 1.1 the top spent up to 350 ps outside the tile on a chain end at
# SS: its own scan budget, the pins on its south edge, the channel and the
# spine. The tile's chain ends get that in place of the 250 ps that the
# functional constraints give them, so that a slow chain end fails here first.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 350 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 350 [get_ports {scan_out[*]}]

