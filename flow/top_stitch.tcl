# Top-level scan chain stitching

source $::env(FLOW_DIR)/top_backend.tcl

set core_chains 8

# Sort the scan flops by clock
# Chains 0 to 7 shift on clk_core and chain 8 on clk_reg, so every chain stays in one domain.
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$::block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return [lsort -unique $flops]
}
set core_flops [scan_flops clk_core]
set reg_flops [scan_flops clk_reg]
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr all_flops
  }
}
puts "report: [llength $core_flops] clk_core and [llength $reg_flops] clk_reg scan flops of $all_flops"
if {[llength $core_flops] + [llength $reg_flops] != $all_flops} {
  error "some scan flops are on neither clock, or on both"
}

# A chain element: what it takes in, where it takes it, and where its output leaves
proc flop_element {inst} {
  lassign [[$inst findITerm SI] getAvgXY] found x y
  return [dict create kind flop inst $inst in [list $x $y] out [list $x $y]]
}
proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}
proc port_place {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a serpentine over bands of 20 rows, by their scan inputs
proc serpentine {flops} {
  return [serpentine_order [lmap inst $flops {
    set element [flop_element $inst]
    list $element {*}[dict get $element in]
  }]]
}

# Take the partitions' chains in the order of the RTL
# Chains 0 to 7 enter u_ant0 from the scan_in pins and run through u_ant1, u_ant3 and u_ant2, as
# the netlist already wires them. The top's own clk_core flops follow u_ant2's scan_out.
set partition_order {u_ant0 u_ant1 u_ant3 u_ant2}
proc partition_element {name chain} {
  set inst [$::block findInst $name]
  lassign [[$inst findITerm "scan_in\[$chain\]"] getAvgXY] found in_x in_y
  lassign [[$inst findITerm "scan_out\[$chain\]"] getAvgXY] found out_x out_y
  return [dict create kind partition inst $inst in [list $in_x $in_y] out [list $out_x $out_y]]
}

# Pick the ends of the top's clk_core chains
# Each top segment starts on the flop nearest to u_ant2's scan_out pin and ends on the flop
# nearest to its scan_out port, because the port keeps only half a period in functional mode.
proc nearest_flop {flops place {skip {}}} {
  set best {}
  set best_distance inf
  foreach inst $flops {
    if {$skip ne "" && [regexp $skip [$inst getName]]} continue
    set distance [distance $place [dict get [flop_element $inst] in]]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set ends {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [nearest_flop $core_flops [dict get [partition_element u_ant2 $chain] out]]
  set core_flops [lsearch -all -inline -not -exact $core_flops $first]
  set last [nearest_flop $core_flops [port_place "scan_out\[$chain\]"] $synchronizer_first]
  set core_flops [lsearch -all -inline -not -exact $core_flops $last]
  lappend ends [list $first $last]
}

# Cut the clk_core order into chains of equal length
set order [serpentine $core_flops]
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lassign [lindex $ends $chain] first_flop last_flop
  lappend chains [list [flop_element $first_flop] {*}[lrange $order $first $last] [flop_element $last_flop]]
}
lappend chains [serpentine $reg_flops]

# Keep chain ends off the first stage of a synchronizer
proc element_name {element} {
  return [[dict get $element inst] getName]
}
set chains [keep_ends_off_synchronizers $chains element_name]

# Find the output net of an element, making one where the pin has none
set new_nets 0
proc output_net {element chain} {
  set inst [dict get $element inst]
  if {[dict get $element kind] eq "flop"} {
    set pin [$inst findITerm QN]
  } else {
    set pin [$inst findITerm "scan_out\[$chain\]"]
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_chain_${chain}_[incr ::new_nets]"]
    $pin connect $net
  }
  return $net
}

# Stitch the top's part of each chain
# Chains 0 to 7 start at u_ant2's scan_out and chain 8 at its scan_in port. scan_out is tied low
# in the RTL through a buffer, whose input now takes the chain's end.
set freed_nets {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  if {$chain < $core_chains} {
    set previous [output_net [partition_element u_ant2 $chain] $chain]
  } else {
    set previous [$block findNet "scan_in\[$chain\]"]
  }
  foreach element [lindex $chains $chain] {
    set scan_input [[dict get $element inst] findITerm SI]
    set old_net [$scan_input getNet]
    $scan_input disconnect
    if {$old_net ne "NULL"} {
      lappend freed_nets $old_net
    }
    $scan_input connect $previous
    set previous [output_net $element $chain]
  }
  set input [[scan_out_buffer $chain] findITerm A]
  lappend freed_nets [$input getNet]
  $input disconnect
  $input connect $previous
}

# Put the partitions ahead of the top's flops in the chain order
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set partitions_first [lmap name $partition_order {partition_element $name $chain}]
  lset chains $chain [concat $partitions_first [lindex $chains $chain]]
}

# Remove the tie cells left without loads
set removed 0
foreach net [lsort -unique $freed_nets] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength $ties] && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "report: removed $removed tie cells left without loads"

# Write the chain order for the shift simulation
set output [open scan_chains.txt w]
puts $output "# Scan chains of the top level: chains 0 to 7 on clk_core, chain 8 on clk_reg"
puts $output "# Each line: chain, position from scan_in, element. A flop inverts (QN alone). A partition"
puts $output "# element passes the bit through its own chain of the same number, as its scan_chains.txt lists."
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set position 0
  foreach element [lindex $chains $chain] {
    if {[dict get $element kind] eq "flop"} {
      puts $output "$chain $position [element_name $element]"
    } else {
      puts $output "$chain $position [element_name $element] partition chain $chain"
    }
    incr position
  }
}
close $output
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set flops 0
  set length 0
  set previous [port_place "scan_in\[$chain\]"]
  foreach element $members {
    if {[dict get $element kind] eq "flop"} {
      incr flops
    }
    set length [expr {$length + [distance $previous [dict get $element in]]}]
    set previous [dict get $element out]
  }
  set length [expr {$length + [distance $previous [port_place "scan_out\[$chain\]"]]}]
  set partitions_in [lmap element $members {
    if {[dict get $element kind] ne "partition"} continue
    element_name $element
  }]
  puts [format "report: chain %d, %d flops, partitions %s, %.0f um of hops, ends on %s" $chain $flops \
    [expr {[llength $partitions_in] ? [join $partitions_in ,] : "none"}] [expr {$length / double($dbu)}] \
    [element_name [lindex $members end]]]
}

# Buffer the new nets and the scan enable, then legalize
estimate_parasitics -placement
repair_design
join_station_group
spread_station
detailed_placement
check_placement

# Count the scan enable tree and report the timing
report_stitched
save_stage
