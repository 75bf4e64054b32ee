# The hclk paths through the change: setup at the slow corner, hold at the
# fast one, into ID bits 0 and 1 and out of the ID select

set corners {slow typical fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
read_stage $::env(STAGE)
read_routed_parasitics $::env(STAGE)

set ends [get_pins {u_ahb_slave.ahb_hrdata[0]$_SDFF_PP0_/D u_ahb_slave.ahb_hrdata[1]$_SDFF_PP0_/D}]
set select [get_pins _32070_/Y]
set report $results/reports/$::env(STAGE)_id_paths.rpt
set handle [open $report w]
foreach {corner side} {slow max fast min} {
  foreach end $ends {
    set path [find_timing_paths -path_delay $side -to $end -corner $corner]
    puts $handle [format "%s %s to %s: slack %.1f ps" $corner $side [get_full_name $end] [get_property $path slack]]
  }
  set path [find_timing_paths -path_delay $side -through $select -corner $corner]
  puts $handle [format "%s %s through %s: slack %.1f ps, to %s" $corner $side [get_full_name $select] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $handle

foreach {corner side} {slow max fast min} {
  report_checks -path_delay $side -corner $corner -to $ends -group_path_count 2 -format full_clock_expanded \
    -fields {net fanout capacitance slew} >> $results/reports/$::env(STAGE)_id_paths_full.rpt
}
puts [read [open $report]]
