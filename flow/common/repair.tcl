# Repair stage: slew, load and fanout limits, then setup on ideal clocks

source $::env(FLOW_DIR)/common/setup.tcl
read_stage 4_spares

estimate_parasitics -placement

# Port buffers, slew and load
# Every port that switches gets a buffer of its own, as sign-off asks. The
# top's functional constraints hold scan_en low by case analysis, which would
# leave its port unbuffered, its net to every scan flop unrepaired and the
# scan outputs that it gates constant, so the case is lifted for these steps
# and the constraints are read again after them. The repair keeps a margin on
# slew for the routed wires, and the scan_en tree is then kept as built, since
# later repairs see little or no timing on it and would shrink it.
unset_case_analysis [get_ports scan_en]

# scan_en pins of blocks, on a branch of their own
# Placement has already buffered scan_en, so the pins are moved back to the
# port's net first, and get one buffer of their own after the port buffer.
if {[info exists scan_enable_branch]} {
  set block [ord::get_db_block]
  set root [[$block findBTerm scan_en] getNet]
  foreach pin [get_pins $scan_enable_branch] {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
    $iterm disconnect
    $iterm connect $root
  }
}
buffer_ports -inputs -outputs
if {[info exists scan_enable_branch]} {
  set branch [insert_buffer -buffer_cell $scan_enable_branch_cell -load_pins [get_pins $scan_enable_branch] \
    -buffer_name scan_en_branch -net_name scan_en_branch]
  puts "repair: scan_en branch [get_full_name $branch] to [llength [get_pins $scan_enable_branch]] block pins"
}
repair_design -slew_margin $repair_slew_margin

set scan_tree [scan_enable_tree]
set_dont_touch [concat $scan_tree [get_nets -of_objects [get_pins -of_objects $scan_tree]]]
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
puts "repair: scan_en tree of [llength $scan_tree] buffers kept"
reload_constraints

repair_timing -setup -setup_margin $setup_margin
buffer_open_inputs

report_design_area
write_stage 5_repair
