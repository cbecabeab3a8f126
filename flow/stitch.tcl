# Scan chain stitching

source $::env(FLOW_DIR)/backend.tcl

set chain_count 8

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
puts "report: [llength $flops] scan flops"

# Order them in a serpentine over bands of 20 rows, south to north
set order [serpentine_order [lsort -integer -index 2 $flops]]

# Cut the order into chains of equal length
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [lrange $order $first $last]
}

# Keep chain ends off the first stage of a synchronizer
set chains [keep_ends_off_synchronizers $chains inst_name]

# Find the buffers that drive scan_out from the tie cell
set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [[scan_out_buffer $chain] findITerm A]
  set tie_net [$input getNet]
  if {[lsearch $tie_nets $tie_net] < 0} {
    lappend tie_nets $tie_net
  }
  dict set out_buffers $chain $input
}

# Stitch each chain from scan_in to scan_out
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [$block findNet "scan_in\[$chain\]"]
  foreach flop [lindex $chains $chain] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set input [dict get $out_buffers $chain]
  $input disconnect
  $input connect $previous
}

# Remove the tie cells left without loads
foreach net $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      puts "report: removed tie [[$iterm getInst] getName]"
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Write the chain order for the shift simulation
set output [open scan_chains.txt w]
puts $output "# Scan chains of the antenna partition, $chain_count chains of [expr {$total / $chain_count}] flops"
puts $output "# Each line: chain, position from scan_in, flop. The scan flop has QN alone, so every hop"
puts $output "# inverts: the flop at position P holds the bit from scan_in inverted P times, and scan_out"
puts $output "# gives it inverted once per flop of the chain."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach flop [lindex $chains $chain] {
    puts $output "$chain $position [$flop getName]"
    incr position
  }
}
close $output
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  puts "report: chain $chain, [llength $members] flops, scan_in\[$chain\] to [[lindex $members end] getName]"
}

# Buffer the new nets and the scan enable, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Count the scan enable tree and report the timing
report_stitched
save_stage
