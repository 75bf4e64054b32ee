# Tile floorplan, grid and scan settings

# Outline
# The outline is release 1.3's, which the SoC's floorplan holds. It is 3:2,
# 18 times 8.64 um high (rows and M6 tracks) and on the 0.048 um M5 pitch.
set tile_width 233.28
set tile_height 155.52
set start_utilization 0.62
set site asap7sc7p5t
set row_height 0.27

# Macros
set row_buffer_master fakeram_256x64
set kernel_master fakeram7_128x64
set row_buffer_index {g_bank\[(\d+)\].*g_macro\[(\d+)\]}
set banks 8
set macros_per_bank 3
set macro_halo 1.0
# The pin channels carry the macro pins out on M4 and down to the gather band
# on M3 and M5, and M5 also runs over the macros, so a channel of about 5 um
# is enough.
set min_channel 5.0
set interface_band 34.56
set kernel_gap 4.32

# Pins
# The top reaches the M5 pins from M6 too, so the tile keeps M6 out of a band
# along the port edge and its abstract leaves that band open. The abstract
# also keeps two M5 tracks clear beside each pin.
set pin_layer M5
set pin_edge top
set port_band 0.6
set pin_clearance_tracks 2

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set reserved_layer M6
set reserved_stride 3

# The reserved third of M6 is counted in its adjustment, on top of the
# common quarter.
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.5}

# Power grid
# The rails between M5 straps carry most of the drop in the dense gather
# band: a strap of each net every 2.88 um gave 1.3% at the slow corner by the
# placement estimate, against 4.6% every 8.64 um.
set tap_distance 25
set m5_strap_width 0.12
set m5_strap_pitch 2.88
set m6_strap_pitch 1.92
set supply_pin_pitch 8.64
set supply_pin_length 0.544

# Drop analysis
# Data toggles at a fifth of the cycles, and every SRAM runs its clock on
# each cycle (4.3 mW from its Liberty view at 1.6 GHz).
set ir_activity 0.2
set macro_clock_power 4.3e-3

# Scan
set scan_chains 8
set scan_chain_limit 1000
set scan_domains {clk 8}
set scan_band 10.0
set sync_first_stage first_stage
set sync_second_stage second_stage

# Spare cells
# Tied-off groups for metal-only fixes, about 1% of the level's cells, kept
# this many um from macros and blocks.
set spare_fraction 0.01
set spare_keepout 3.0

# Placement
# Slew repair keeps this many percent in hand for the routed wires.
set repair_slew_margin 15
# A lower target spreads the lane logic over the gather band, for the grid's
# sake as much as for routing.
set place_density 0.5
# Setup repair works to 15 ps past the period at every stage. Without it the
# lane multipliers, the tile's worst paths, end within a few ps of it.
set setup_margin 15.0

# Clock tree
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_clock_skew 30.0
# Before routing, hold is repaired 4 ps beyond the ECO's margin, because
# hold drops on the way to the routed database. Repaired to 10 ps, the worst
# end read +5.7 ps on the global routes and +1.5 ps once extracted, and each
# end left under the ECO's margin costs buffers on nets without extracted
# wire (run hold-margin).
set hold_margin 10.0

# The SRAM clock gates hang on a branch of their own that reaches the macros
# about 50 ps ahead of the registers at the slow corner, for the macros' input
# hold. One buffer drives the gates within each span (x, y in um), and the
# root cell is picked from the list for the lead.
set macro_root_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_group_cell BUFx12_ASAP7_75t_L
set macro_gate_cell ICGx4_ASAP7_75t_L
set macro_branch_span {80 60}
set macro_clock_lead 50.0
set macro_clock_tolerance 4.0

# The ECO on the routed database repairs only what misses this hold margin.
# New nets there have no extracted wire, so a wider margin brings long chains
# of hold buffers. Sign-off wants 5 ps at the fast corner, reads hold up to
# 0.7 ps below the flow at the SRAM inputs with the same extraction, and the
# ECO lands up to 0.1 ps under its margin: 6 ps (run hold-margin).
set eco_hold_margin 6.0

# Routing
# Detailed routing waits for setup and hold within this many ps.
set route_slack_limit 20.0
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Reports
set accumulator_registers {*u_lane.back*}
set max_place_utilization 0.70
set top_supply_layer M6
