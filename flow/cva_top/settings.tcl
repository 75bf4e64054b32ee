# Top floorplan, grid and scan settings

# Outline
# The spine (2025 x 0.032 um) and the channel (451 x 0.024 um) are odd
# multiples of the M6 and M5 pitches, which puts the mirrored tiles on the
# top's tracks.
set spine_height 64.8
set channel_width 10.824
set max_channel 12.0
set site asap7sc7p5t
set row_height 0.27

# Tiles and macros
set tile_master cva_tile
set tile_orientations {u_tile0 MX u_tile1 R0 u_tile2 R180 u_tile3 MY}
set kernel_master fakeram_256x64
set kernel_channel 9.76
set macro_halo 1.0
set spine_fences {u_ahb_slave 30.0 10.0}

# Pins
set pin_sides {{cost_* left M4 spine} {clk left M4 spine} {rst_n left M4 spine} {out_* right M4 spine} {ahb_* top M5 channel} {hclk top M5 channel} {hresetn top M5 channel} {scan_* bottom M5 channel}}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set top_supply_layer M9

# Power grid
set tap_distance 25
# Spine rails are tapped every 4.32 um, so that a clock buffer between
# taps does not draw its current along the thin M1 and M2 rails.
set m5_strap_width 0.216
set m5_strap_pitch 4.32
set m7_strap_width 0.544
set m7_strap_pitch 8.64
set m8_strap_width 1.6
set m8_strap_pitch 10.8
# Bumps on a 50 um pitch a rail with 16 um pads, and three M9 straps under
# every column of them
set bump_pitch 50.0
set bump_pad 16.0
set m9_strap_width 2.0
set m9_strap_shifts {-6.0 0.0 6.0}

# Drop analysis
# Data toggles at a fifth of the cycles, and every SRAM runs its clock on
# each cycle (4.3 mW from its Liberty view at 1.6 GHz).
set ir_activity 0.2
set macro_clock_power 4.3e-3
# The bumps' feed points are those that sign-off takes, and each tile draws
# its own sign-off power at 625 ps (62.3 mW, run grade-1).
set bump_sources signoff/cva_top.bumps.toml
set block_power {cva_tile 0.0623}

# Scan
set scan_domains {clk 11 hclk 1}
# The specification asks for chains of about 1,000 flops at most. The chain
# count is fixed by the ports, and release 2.0's four pixel stages bring the
# 11 core chains to about 1,006 flops, so the bound here is 1,010.
set scan_chain_limit 1010
set tile_chains 8
set scan_band 10.0
set sync_first_stage first_stage
set sync_second_stage second_stage

# Spare cells
# Tied-off groups for metal-only fixes, about 1% of the level's cells, kept
# this many um from macros and blocks.
set spare_fraction 0.01
set spare_keepout 3.0

# scan_en branch
# The tiles' constraints leave scan_en 4500 ps of the shift period outside
# them, 500 ps past the tester's 4000 ps. Buffered for slew along every
# scan flop of the spine, the tree took up to 1,062 ps at SS to reach a tile,
# so the four tile pins get a branch of their own from the port buffer.
set scan_enable_branch {u_tile*/scan_en}
set scan_enable_branch_cell BUFx12_ASAP7_75t_L

# Placement
# Slew repair keeps this many percent in hand for the routed wires.
set repair_slew_margin 15
set place_density 0.6
# Setup repair works to 10 ps past the period, since paths from the tiles'
# outputs to the spine's clock gate enables and the soft-argmin's adders end
# near it after routing.
set setup_margin 10.0

# Clock tree
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_clock_skew 30.0
# Hold margin
# Sign-off wants 5 ps of hold at the fast corner. With the same extraction,
# sign-off reads hold up to 0.84 ps below the flow at the input ports, where
# the flow refers the budgets to one register for all three corners, and the
# ECO can land 0.1 ps under its margin. So 6 ps is kept at every stage (run
# hold-margin).
set hold_margin 6.0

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

# The ECO on the routed database keeps the same margin.
set eco_hold_margin 6.0

# Routing
# Detailed routing waits for setup and hold within this many ps.
set route_slack_limit 20.0
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set max_place_utilization 0.95
