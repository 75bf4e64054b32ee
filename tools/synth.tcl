# Synthesis of one level at the slow corner, run by gatesyn from tools/tools.mk

set level $::env(LEVEL)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out/reports $out/eq

set_thread_count $::env(THREADS)

# Slow corner: RVT, LVT and SLVT, then the SRAM macros
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# Approved masters only
proc read_names {path} {
  set channel [open $path]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $channel
  return $names
}
set_dont_use *
unset_dont_use -quiet [read_names $::env(APPROVED_CELLS)]
unset_dont_use [read_names $::env(APPROVED_MACROS)]

# The multi-bit flops have no layout, and scan insertion needs plain DFFHQN
# flops that it can swap for their SDFH twins, so these approved cells are
# left out too.
set_dont_use -quiet {*DFFHQNV2X* *DFFHQNH2V2X* *DFFHQNV4X* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Design
read_rtl -top $level -ignore_assertions {*}$::env(RTL_FILES)
foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}

# Registers stay as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Paths between registers get 5% on top of the sign-off derate, to leave room
# for what placement and routing lose (about 2% more cell area on the tile).
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out/eq/stages

# Results
write_netlist $out/$level.v
write_hints $out/eq/hints
write_reference -findings $out/eq/reference.found $out/eq/reference.v

report_results > $out/reports/results.txt
report_checks -path_count 20 > $out/reports/timing.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage -flat > $out/reports/cell_usage.txt
report_self_check > $out/reports/self_check.txt
write_register_record $out/reports/registers.tsv
