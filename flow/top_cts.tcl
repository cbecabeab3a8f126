# Top-level clock trees and timing repair

source $::env(FLOW_DIR)/top_backend.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Take the SRAMs' clock gates off the clock
# Each SRAM is clocked through a gate of its own. The tree builder would give the gates a tree of
# their own, clocked well before the registers. They join the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]: its clock pin has no clock gate"
  }
  set clock_pin [$gate findITerm CLK]
  dict set srams $inst [list $gate [$clock_pin getNet]]
  $clock_pin disconnect
}
puts "report: [dict size $srams] SRAM clock gates taken off the clock"

# Build the trees
# The partitions stay on clk_core. Their views give the clock tree delay behind their pins
# (min and max_clock_tree_path), and the builder balances their pins against it.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -no_gate_clones
set_propagated_clock [all_clocks]

# Find the leaf buffers below a clock net that drive registers
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
      foreach load [$output getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return [lsort -unique $leaves]
}

# Hang each SRAM's gate at the level of the leaf buffers
# The gate takes its clock from the net that drives the nearest leaf buffer of its old clock, and
# stands at the SRAM's clock pin, so the SRAMs are clocked through as many stages as the registers.
# Each becomes an ICGx8DC in SLVT, since the RTL's ICGx1 is slow to drive the SRAM's clock pin.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
dict for {sram entry} $srams {
  lassign $entry gate old_net
  lassign [[$sram findITerm clk] getAvgXY] found x y
  set nearest {}
  set nearest_distance inf
  foreach leaf [leaf_buffers $old_net] {
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate swapMaster $gate_master
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "report: %s clocks %s from %s, %.1f um from the leaf it stands beside" [$gate getName] \
    [$sram getName] [[[$nearest findITerm A] getNet] getName] [expr {$nearest_distance / double($dbu)}]]
}
global_connect
join_station_group
detailed_placement

# Even out the trees with the SRAMs on them
estimate_parasitics -placement
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW)
join_station_group
detailed_placement

# Bring each partition's register clock to the mean of the top's registers
# The builder balances a partition's pin against the latest tree delay of its view
# (max_clock_tree_path), but its port budgets count from the mean arrival at its registers.
# That mean is taken halfway between the view's earliest and latest tree delay, and buffers
# ahead of the pin make up the difference at the slow corner.
proc view_tree_delay {type slew} {
  set input [open $::views/antenna_ss.lib]
  set text [read $input]
  close $input
  regexp {lu_table_template\(template_2\).*?index_1\("([^"]*)"\)} $text -> slews
  regexp "timing_type : $type;\[^v\]*values\\(\"(\[^\"\]*)\"" $text -> delays
  set slews [split $slews ,]
  set delays [split $delays ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set s0 [lindex $slews $i-1]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays $i-1]
  set d1 [lindex $delays $i]
  return [expr {$d0 + ($d1 - $d0) * (min($slew, $s1) - $s0) / ($s1 - $s0)}]
}
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {[string match SDFH* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
set derate 1.05
estimate_parasitics -placement
set top_mean [register_mean]
foreach name {u_ant0 u_ant1 u_ant2 u_ant3} {
  set pin [get_pins $name/clk_core]
  lassign [[[$block findInst $name] findITerm clk_core] getAvgXY] found x y
  set side [expr {$x < [[[$block findInst $name] getBBox] xMax] ? 1 : -1}]
  set added 0
  while 1 {
    set slew [get_property $pin slew_max_rise]
    set inside [expr {$derate * ([view_tree_delay min_clock_tree_path $slew] + [view_tree_delay max_clock_tree_path $slew]) / 2}]
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {$top_mean - $arrival - $inside}]
    if {$early < 12 || $added == 8} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $name/clk_core] \
      -location [list [expr {$x / double($dbu) + 3 * $side}] [expr {$y / double($dbu)}]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock
    estimate_parasitics -placement
    incr added
  }
  puts [format "report: %s clock pin at %.1f ps, registers at %.1f ps by its view, %.1f ps before the top's mean of %.1f ps, %d buffers added" \
    $name $arrival [expr {$arrival + $inside}] $early $top_mean $added]
}
join_station_group
detailed_placement

# Report the trees at both corners
estimate_parasitics -placement
report_tree
report_corners tree

# Buffer the inputs that reach anything but a single buffer
# Every switching port needs a buffer of its own, the resets into their synchronizers too.
set port_loads {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || $name in {clk_core clk_reg scan_en}} continue
  set loads [[$port getNet] getITerms]
  if {![llength $loads]} continue
  set load [[lindex $loads 0] getInst]
  if {[llength $loads] > 1 || ![string match BUF* [[$load getMaster] getName]]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $name -buffer_name port_buffer -net_name port_net
    incr buffered
  } else {
    lappend port_loads $load
  }
}
puts "report: [expr {[info exists buffered] ? $buffered : 0}] inputs buffered"

# Buffer the outputs that logic drives
# Every output must leave through a buffer or an inverter of its own. The 1.2 GHz grade's LLR
# station drives its pins from AND-OR gates.
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} continue
  set net [$port getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    lappend port_loads $driver
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer -net_name port_net
  incr output_buffered
}
if {[info exists output_buffered]} {
  puts "report: $output_buffered outputs buffered"
}

# Keep the port buffers through repair
# Setup repair took 15 of them out again, the resets among them, and a later remap took in
# a buffer that synthesis had put on reg_wdata[16], and one on an output of the grade's LLR
# station, so the buffers found on the ports are kept too.
set_dont_touch [get_cells port_buffer*]
foreach load $port_loads {
  $load setDoNotTouch true
}
puts "report: [llength $port_loads] buffers found on ports kept"

# Repair timing with the port budgets on the built trees
read_constraints 1
estimate_parasitics -placement
report_corners budgets
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
report_corners cts_setup_repaired

# Repair hold, and report the slow-corner setup that it costs
# The hold buffers on llr_ready's paths to the station took 16 ps of setup here and left the
# routed top 8 ps short at the slow corner, so hold repair keeps a setup guard.
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_HOLD_SETUP_GUARD)
report_corners cts_hold_repaired
join_station_group
detailed_placement
check_placement

# Report the repaired trees and timing
read_constraints 1
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > cts_hold.txt
report_tree
report_corners repaired
report_design_area

save_stage
