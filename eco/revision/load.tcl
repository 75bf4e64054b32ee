# The spliced top as a database, for the flow's reports and views

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl

foreach lef [concat $kit_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $results/$::env(STAGE).def
finish_load

# Every signal pin of a changed cell is on a net
source [file dirname [info script]]/changes.tcl
set block [ord::get_db_block]
foreach {name pin net} $connections {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      error "load: $name/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

# The merged wiring, checked by the router's own rules
detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $results/reports/$::env(STAGE)_drc.rpt
set handle [open $results/reports/$::env(STAGE)_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$markers > 0} {
  error "load: $markers router markers in the spliced DEF"
}

write_db $results/$::env(STAGE).odb
