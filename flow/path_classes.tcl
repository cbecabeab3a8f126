# Setup paths of a level at the slow corner, one line an endpoint, for flow/path_classes.py
# Every endpoint whose worst path has less than SLACK_MAX ps of slack is written to OUTPUT as
# slack, startpoint and endpoint. STAGE=6_place times the placement on its wire estimate with ideal
# clocks, as the placement stage reports; STAGE=10_finish times the routed layout on extracted
# wires with the tree propagated, as the finish stage reports. Both read the functional mode.

source $::env(FLOW_DIR)/common.tcl
read_settings
set top [expr {$level eq "demap"}]
if {$stage eq "6_place"} {
  read_cell_lefs
  read_cell_libraries SS
  if {$top} {
    read_liberty $::env(TOP_PARTITION_VIEWS)/antenna_ss.lib
  }
  read_db 6_place.odb
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set corner {}
} elseif {$stage eq "10_finish"} {
  define_corners ss ff
  read_cell_lefs
  foreach corner {ss ff} library {SS FF} {
    read_cell_libraries $library -corner $corner
    if {$top} {
      read_liberty -corner $corner $::env(TOP_PARTITION_VIEWS)/antenna_${corner}.lib
    }
  }
  read_db 10_finish.odb
  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  # The port budgets count from the tree's mean arrival
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set corner [list -corner ss]
} else {
  error "STAGE is 6_place or 10_finish"
}

set ends [find_timing_paths -path_delay max {*}$corner -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX) -sort_by_slack]
set output [open $::env(OUTPUT) w]
foreach end $ends {
  puts $output [format "%.1f\t%s\t%s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $output
puts [format "report: %d endpoints under %s ps at the slow corner" [llength $ends] $::env(SLACK_MAX)]
