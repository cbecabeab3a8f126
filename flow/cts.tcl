# Clock tree and timing repair

source $::env(FLOW_DIR)/backend.tcl

set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# Take the SRAM clock pins off the clock
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers.
# They join the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set clock_pin [$inst findITerm clk]
    dict set srams $inst [$clock_pin getNet]
    $clock_pin disconnect
  }
}
puts "report: [dict size $srams] SRAM clock pins taken off the clock"

# Build the register tree
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -no_gate_clones
set_propagated_clock [all_clocks]

# Find the leaf buffers on the free-running part of the tree
# Leaves behind the lane clock gate are left out, because the SRAMs run on the ungated clock.
proc free_leaf_buffers {root} {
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

# Group the SRAM clock pins that face each other across a channel
set dbu [$block getDbUnitsPerMicron]
set groups {}
dict for {sram old_net} $srams {
  lassign [[$sram findITerm clk] getAvgXY] found x y
  set key {}
  dict for {other members} $groups {
    lassign $other other_x other_y
    if {abs($other_x - $x) < 10 * $dbu && $other_y == $y} {
      set key $other
    }
  }
  if {$key eq ""} {
    set key [list $x $y]
  }
  dict lappend groups $key $sram
}

# Give each group a buffer of its own at the level of the leaf buffers
# The buffer takes its input from the net that drives the nearest free-running leaf buffer, so
# the SRAMs are clocked through as many stages as the registers.
set leaves [free_leaf_buffers [$block findNet clk_core]]
puts "report: [llength $leaves] free-running leaf buffers"
set group_index 0
dict for {key members} $groups {
  set x [expr {round([tcl::mathop::+ {*}[lmap sram $members {lindex [[$sram findITerm clk] getAvgXY] 1}]] / double([llength $members]))}]
  set y [lindex $key 1]
  set nearest {}
  set nearest_distance inf
  foreach leaf $leaves {
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$group_index]
  set net [odb::dbNet_create $block sram_clock_$group_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach sram $members {
    [$sram findITerm clk] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "report: %s clocks %d SRAMs, from %s, %.1f um from the leaf it stands beside" \
    [$buffer getName] [llength $members] [[[$nearest findITerm A] getNet] getName] [expr {$nearest_distance / double($dbu)}]]
  incr group_index
}
global_connect
detailed_placement

# Even out the tree with the SRAMs on it
estimate_parasitics -placement
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW)
detailed_placement

# Report the tree at both corners
estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1 -include_internal_latency
}
report_corners tree

# Buffer the inputs that reach logic or more than one cell
# Every switching port needs a buffer of its own. An input into a single register or buffer has one.
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || $name in {clk_core scan_en}} continue
  set loads [[$port getNet] getITerms]
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] > 1 || ![regexp {^(BUF|SDFH)} [$master getName]]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $name -buffer_name port_buffer -net_name port_net
    puts "report: buffered input $name"
  }
}

# Repair timing with the port budgets on the built tree
read_constraints 1
estimate_parasitics -placement
report_corners budgets
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# Report the repaired tree and timing
estimate_parasitics -placement
read_constraints 1
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > cts_hold.txt
foreach corner {ss ff} {
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_corners repaired
report_design_area

save_stage
