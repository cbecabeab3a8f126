# Procedures shared by the partition's and the top's stage scripts
# The loaders (load.tcl, top_load.tcl, backend.tcl, top_backend.tcl) source this file, so every
# stage script has these procedures. The top's own procedures stay in its top_* scripts.

# Take the stage's settings from the environment
proc read_settings {} {
  set ::level $::env(LEVEL)
  set ::stage $::env(STAGE)
  set ::platform $::env(PLATFORM_DIR)
  set_thread_count $::env(THREADS)
}

# Read the technology LEF, the cell LEFs of the three thresholds and the SRAM's LEF
proc read_cell_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram_256x128.lef
}

# Read the Liberty views of one library corner (SS or FF) for the three thresholds and the SRAM
# Further arguments go to read_liberty, such as -corner for the back end's two corners.
proc read_cell_libraries {library args} {
  set lib_dir $::platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$args $lib_dir/asap7sc7p5t_${group}_${vt}_${library}_nldm_${version}.lib.gz
    }
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${vt}_${library}_nldm_220123.lib
  }
  read_liberty {*}$args $lib_dir/fakeram_256x128.lib
}

# Open the stage before this one of the front end, or link synthesis before the first stage
# The LEFs in first_lefs are read before the netlist only, because every database keeps them.
proc open_previous_stage {{first_lefs {}}} {
  set stages {synth 1_floorplan 2_macros 3_pins 4_scan 5_grid 6_place 7_groute}
  set previous [lindex $stages [expr {[lsearch $stages $::stage] - 1}]]
  if {$previous eq "synth"} {
    foreach lef $first_lefs {
      read_lef $lef
    }
    read_verilog synth.v
    link_design $::level
  } else {
    read_db $previous.odb
  }
}

# Keep the cells that the flow does not use out of repair's and the clock tree's reach
proc set_cell_dont_use {} {
  set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
}

# Open the back-end stage before this one on both corners, with the platform's wire values
# The tree is estimated on M5, the layer it is routed on. The platform's clock value is the
# resistance of the thinner layers, about 2.7 times that of M5.
proc open_backend_stage {stages} {
  read_db [lindex $stages [expr {[lsearch $stages $::stage] - 1}]].odb
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  uplevel #0 [list source $::platform/setRC.tcl]
  set_cell_dont_use
  set_wire_rc -clock -layer M5
  read_constraints [expr {[lsearch $stages $::stage] > [lsearch $stages 8_cts]}]
}

# Read the constraints
# Once the tree is built, the port budgets count from its mean arrival, so the clock tree stage
# and those after it read them again on each new tree or wire estimate. scan_en is left free,
# so that the shift paths from QN to SI get hold repair as well.
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
}

# Save a stage as a database and a DEF
proc save_stage {} {
  write_db $::stage.odb
  write_def $::stage.def
}

# Save the last stage and write the final DEF and netlist
proc save_final {} {
  save_stage
  write_def final.def
  write_verilog final.v
}

# Swap each flop for its scan twin
# The scan flop's pins differ from the plain flop's, so each is replaced under its own name.
# SI takes the flop's own D net until the chains are stitched after placement, so that no
# scan input floats and the function stays the same in either mode.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block $::block
  set scan_enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_${vt}]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    dict set nets SE $scan_enable
    dict set nets SI [dict get $nets D]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "report: $swapped flops swapped for scan flops"

  # Count flops left without a scan twin
  set plain 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  puts "report: $plain flops without scan"
}

# Order scan chain items in a serpentine over bands of 20 rows
# Each item is a list of what to order and its x and y in database units. Each band is walked
# east and west in turn, so that every hop stays short. Items of the same x keep the order they
# came in.
proc serpentine_order {items} {
  set band_height [expr {round(5.4 * $::dbu)}]
  set bands {}
  foreach item $items {
    dict lappend bands [expr {[lindex $item 2] / $band_height}] $item
  }
  set order {}
  set west_to_east 1
  foreach band [lsort -integer [dict keys $bands]] {
    set direction [expr {$west_to_east ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer $direction -index 1 [dict get $bands $band]] {
      lappend order [lindex $item 0]
    }
    set west_to_east [expr {!$west_to_east}]
  }
  return $order
}

# Keep chain ends off the first stage of a synchronizer
# The last member that is no such stage moves to the end of its chain. name_of is the command
# that gives a member's instance name. The earlier rule let a first stage at the end trade places
# down the whole chain, and failed where the last two members were both first stages.
set synchronizer_first {(^|\.)meta(\$|\M)}
proc keep_ends_off_synchronizers {chains name_of} {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set index [expr {[llength $members] - 1}]
    while {$index >= 0 && [regexp $::synchronizer_first [{*}$name_of [lindex $members $index]]]} {
      incr index -1
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizers' first stages"
    }
    if {$index < [llength $members] - 1} {
      set member [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $member
    }
    lset chains $chain $members
  }
  return $chains
}
proc inst_name {inst} {
  return [$inst getName]
}

# Find the buffer that drives a chain's scan_out port
# The RTL ties scan_out low through it, and its input takes the chain's end.
proc scan_out_buffer {chain} {
  set driver {}
  foreach iterm [[$::block findNet "scan_out\[$chain\]"] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] has no buffer as its driver"
  }
  return $driver
}

# Count the scan enable tree and report the stitched timing
proc report_stitched {} {
  set tree_cells 0
  set enable_pins 0
  set nets [list [$::block findNet scan_en]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr tree_cells
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        incr enable_pins
      }
    }
  }
  puts "report: scan_en reaches $enable_pins pins through $tree_cells buffers and inverters"

  estimate_parasitics -placement
  report_corners stitched
}

# Report setup and hold at each corner
proc report_corners {name} {
  foreach corner {ss ff} {
    set setup [worst_slack -max -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "report: %s %s setup slack %.1f ps, TNS %.0f ps, hold slack %.1f ps" \
      $name $corner $setup $tns $hold]
  }
}

# Report skew and insertion delay at each corner
# With internal_latency, the latency is reported again with the clock tree delay that the
# partitions' views give behind the pin, as the top counts its partitions' registers.
proc report_tree {{internal_latency 1}} {
  foreach corner {ss ff} {
    report_clock_skew -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
    if {$internal_latency} {
      report_clock_latency -scenes $corner -digits 1 -include_internal_latency
    }
  }
}

# Repair timing on the global routes, hold with the level's own margin
# With report_steps, the corners are reported after setup repair and again after hold repair,
# which shows the slow-corner setup that hold repair costs. A setup guard is the setup slack
# that hold repair must leave.
proc repair_global_routes {hold_margin {report_steps 0} {setup_guard {}}} {
  estimate_parasitics -global_routing
  read_constraints 1
  estimate_parasitics -global_routing
  report_corners groute
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  if {$report_steps} {
    report_corners groute_setup_repaired
  }
  if {$setup_guard eq ""} {
    repair_timing -hold -hold_margin $hold_margin
  } else {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard
  }
  if {$report_steps} {
    report_corners groute_hold_repaired
  }
}

# Repair antennas
# ASAP7's technology LEF has no antenna rules, so the check is expected to find none.
proc repair_route_antennas {} {
  set antennas [check_antennas]
  puts "report: $antennas antenna violations on the global routes"
  if {$antennas > 0} {
    repair_antennas -jumper_only
  }
}

# Route in detail and report the router's violations and the wiring faults
# finish_route leaves out the markers between abutting macros. With count_markers, those are
# counted from the router's report as well.
proc route_in_detail {{count_markers 0}} {
  detailed_route -output_drc route_drc.rpt -verbose 1
  set violations [finish_route]
  if {$count_markers} {
    set input [open route_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $input]]
    close $input
    puts "report: $violations detailed route violations, $markers markers in route_drc.rpt"
  } else {
    puts "report: $violations detailed route violations"
  }
  puts "report: [check_wiring] wiring faults"
}

# Fill every gap in the rows
# Decap cells are left out, because cells added after routing can break spacing to its wires.
# Each threshold has its own fillers, which match the implant of the cells beside them.
proc fill_rows {} {
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement
}

# Check the route once more
proc check_route {} {
  detailed_route -check_only -verbose 0
  puts "report: [detailed_route_num_drvs] detailed route violations after fill"
  puts "report: [check_wiring] wiring faults"
}

# Time the extracted wires at both corners
proc time_extracted_wires {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  read_constraints 1
}

# Report the final paths, tree, corners and area
proc report_final {internal_latency} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > final_paths.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > final_hold.txt
  report_tree $internal_latency
  report_corners final
  report_design_area
}
