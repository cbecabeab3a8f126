# Release 1.5 counter clear, a metal-only change on the routed top

source $::env(FLOW_DIR)/common.tcl
read_settings
set views $::env(TOP_PARTITION_VIEWS)

# Read both corners and the release's routed top
define_corners ss ff
read_cell_lefs
foreach corner {ss ff} library {SS FF} {
  read_cell_libraries $library -corner $corner
  read_liberty -corner $corner $views/antenna_${corner}.lib
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::platform/setRC.tcl
set_wire_rc -clock -layer M5
read_constraints 1

# Time the paths from llr_ready into the LLR station at both corners, and collect their nets
# These paths are the top's worst since decap came in, so the change must keep its routes off them.
proc time_llr_ready {label} {
  set nets {}
  foreach {delay check} {max setup min hold} {
    foreach corner {ss ff} {
      set paths [find_timing_paths -from [get_ports llr_ready] -path_delay $delay -corner $corner \
        -group_path_count 20 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts "report: llr_ready $label $check $corner no timed path"
        continue
      }
      puts [format "report: llr_ready %s %s %s slack %.1f ps" $label $check $corner [get_property [lindex $paths 0] slack]]
      foreach path $paths {
        foreach pin [[$path path] pins] {
          lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
      }
    }
  }
  return [lsort -unique $nets]
}
time_extracted_wires
set station_nets [time_llr_ready before]

# Read the plan: for each counter, the clear's inputs and the pins that move to the new nets
set counters {}
source $::env(PLAN)
set reach [expr {$::env(SPARE_DISTANCE) * $dbu}]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Collect the free spare gates of each cluster
# A spare is free while its output is open.
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_.*_\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind]} continue
  if {[string match sdf* $kind] || [string match tie* $kind]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
  dict lappend clusters $cluster $kind $inst
}
if {[dict size $clusters] == 0} {
  error "no free spare gates"
}

proc cluster_center {gates} {
  set x 0
  set y 0
  set count 0
  foreach {kind inst} $gates {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc count_kind {gates kind} {
  set count 0
  foreach {k inst} $gates {
    if {$k eq $kind} {
      incr count
    }
  }
  return $count
}

# Take a free gate of a kind from the chosen cluster
proc take {cluster kind} {
  set gates [dict get $::clusters $cluster]
  set index [lsearch -exact $gates $kind]
  if {$index < 0} {
    error "$cluster has no free $kind"
  }
  set inst [lindex $gates [expr {$index + 1}]]
  dict set ::clusters $cluster [lreplace $gates $index [expr {$index + 1}]]
  lappend ::used [$inst getName]
  return $inst
}

# Drive a new net from a spare gate, its inputs taken off the cluster's tie net
set touched {}
set new_nets {}
proc drive {inst inputs name} {
  $inst setDoNotTouch false
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend ::touched $old
      $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  [$inst findITerm Y] connect $net
  lappend ::new_nets $net
  return $net
}

# Invert a net with a spare inverter, or a NAND2 with both inputs on it
proc invert {cluster net name} {
  if {[count_kind [dict get $::clusters $cluster] invx1]} {
    return [drive [take $cluster invx1] [list A $net] $name]
  }
  return [drive [take $cluster nand2x1] [list A $net B $net] $name]
}

# Move a pin to another net
proc move_pin {cell pin level net} {
  set iterm [[find_inst $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$cell has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
}

# Open the incremental global route before the first edit
if {[info exists ::env(ROUTING_LAYERS)]} {
  set_routing_layers -signal $::env(ROUTING_LAYERS)
}
global_route -start_incremental

set used {}
set report {}
dict for {name counter} $counters {
  set held [find_net [dict get $counter held]]
  set capture [find_net [dict get $counter capture]]
  set low_pins [dict get $counter low_pins]
  set high_pins [dict get $counter high_pins]
  set gate_low [dict get $counter gate_low]
  set gate_high [dict get $counter gate_high]

  # Split the low-active pins: the deep ones take the first gate, the rest an inverted copy
  set deep_pins {}
  set near_pins {}
  foreach entry $low_pins {
    if {[lindex $entry 2] >= $::env(COUNTER_CLEAR_DEEP)} {
      lappend deep_pins $entry
    } else {
      lappend near_pins $entry
    }
  }

  # Count the gates: the low-active reset with the clear in one gate, then a buffer for the near
  # pins where the cluster has one left
  set high_needed [expr {[llength $high_pins] || [dict size $gate_high]}]
  set inverters $high_needed
  foreach input {held_true capture_true} {
    if {[dict get $counter $input] eq ""} {
      incr inverters
    }
  }
  incr inverters [expr {[dict size $gate_low] + [dict size $gate_high]}]
  set need [dict create nand2x1 [dict size $gate_low] nor2x1 [dict size $gate_high]]

  # Find where the new nets go: the counter's pins, the held bit and the capture
  set ends {}
  foreach entry [concat $low_pins $high_pins] {
    lappend ends [center [find_inst [lindex $entry 0]]]
  }
  foreach {net pins} [concat $gate_low $gate_high] {
    foreach entry $pins {
      lappend ends [center [find_inst [lindex $entry 0]]]
    }
  }
  set counter_ends $ends
  foreach net_name [list [dict get $counter held_true] [dict get $counter capture_true]] {
    if {$net_name eq ""} continue
    foreach iterm [[find_net $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ends [center [$iterm getInst]]
      }
    }
  }

  # Choose the cluster nearest to them all that holds the gates
  set best ""
  foreach cluster [dict keys $clusters] {
    set gates [dict get $clusters $cluster]
    set enough [expr {[count_kind $gates invx1] + [count_kind $gates nand2x1] - [dict get $need nand2x1] >= $inverters
      && [count_kind $gates aoi21x1] + [count_kind $gates aoi22x1] > 0}]
    dict for {kind count} $need {
      if {[count_kind $gates $kind] < $count} {
        set enough 0
      }
    }
    if {!$enough} continue
    set point [cluster_center $gates]
    set cost 0
    foreach end $ends {
      incr cost [distance $point $end]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $cluster
      set best_cost $cost
      set best_point $point
    }
  }
  if {$best eq ""} {
    error "$name: no cluster holds the gates ($need, $inverters inverters)"
  }

  # Take the high-active reset from the nearest net of the reset tree
  set reset ""
  foreach net_name $reset_high_nets {
    set net [find_net $net_name]
    foreach iterm [$net getITerms] {
      set d [distance $best_point [center [$iterm getInst]]]
      if {$reset eq "" || $d < $reset_distance} {
        set reset $net
        set reset_distance $d
      }
    }
  }

  # Build the reset nets, the low-active one with the clear
  # The counters' enables lie deepest, so the clear takes one gate to reach them:
  # not (reset or (held and capture)), in an AOI21 or in an AOI22 with both B inputs on the reset.
  set held_true [dict get $counter held_true]
  if {$held_true eq ""} {
    set held_true [invert $best $held counter_clear_${name}_held]
  } else {
    set held_true [find_net $held_true]
  }
  set capture_true [dict get $counter capture_true]
  if {$capture_true eq ""} {
    set capture_true [invert $best $capture counter_clear_${name}_capture]
  } else {
    set capture_true [find_net $capture_true]
  }
  if {[count_kind [dict get $clusters $best] aoi21x1]} {
    set reset_n [drive [take $best aoi21x1] [list A1 $held_true A2 $capture_true B $reset] counter_clear_${name}_reset_n]
  } else {
    set reset_n [drive [take $best aoi22x1] [list A1 $held_true A2 $capture_true B1 $reset B2 $reset] counter_clear_${name}_reset_n]
  }
  set reset_high ""
  if {$high_needed} {
    set reset_high [invert $best $reset_n counter_clear_${name}_reset]
  }
  set reset_near ""
  if {[llength $near_pins] && [count_kind [dict get $clusters $best] bufx2]} {
    set reset_near [drive [take $best bufx2] [list A $reset_n] counter_clear_${name}_reset_n_near]
  } else {
    set reset_near $reset_n
  }

  # Move the counter's reset pins
  foreach entry $deep_pins {
    move_pin {*}$entry $reset_n
  }
  foreach entry $near_pins {
    move_pin {*}$entry $reset_near
  }
  foreach entry $high_pins {
    move_pin {*}$entry $reset_high
  }

  # Gate the shared nets that the reset forces, for the counter's pins only
  set index 0
  foreach {net_name pins} $gate_low {
    set inverted [drive [take $best nand2x1] [list A [find_net $net_name] B $reset_n] counter_clear_${name}_gated_n_$index]
    set gated [invert $best $inverted counter_clear_${name}_gated_$index]
    foreach entry $pins {
      move_pin {*}$entry $gated
    }
    incr index
  }
  foreach {net_name pins} $gate_high {
    set inverted [drive [take $best nor2x1] [list A [find_net $net_name] B $reset_high] counter_clear_${name}_gated_n_$index]
    set gated [invert $best $inverted counter_clear_${name}_gated_$index]
    foreach entry $pins {
      move_pin {*}$entry $gated
    }
    incr index
  }

  set far 0
  foreach end $counter_ends {
    set far [expr {max($far, [distance $best_point $end])}]
  }
  puts "report: $name uses $best ([llength [lsearch -all $used ${best}_*]] gates), reset from [$reset getName],\
[llength $deep_pins] + [llength $near_pins] + [llength $high_pins] reset pins moved, [expr {[dict size $gate_low] + [dict size $gate_high]}] shared nets gated,\
farthest counter pin [microns $far] um from the cluster"
}

# Measure each new net from its driver to its farthest load, and each tap from the nearest pin
# of the net that it joins
set longest 0
foreach net [concat $new_nets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [center [$iterm getInst]]
    } else {
      lappend sinks [center [$iterm getInst]]
    }
  }
  set far 0
  foreach sink $sinks {
    set far [expr {max($far, [distance $driver $sink])}]
  }
  puts "report: [$net getName] reaches [llength $sinks] pins, the farthest [microns $far] um from its driver"
  set longest [expr {max($longest, $far)}]
}
foreach name $used {
  set spare [find_inst $name]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[lsearch -exact $new_nets [$iterm getNet]] >= 0} continue
    set nearest ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq $spare} continue
      set d [distance [center $spare] [center [$other getInst]]]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    puts "report: $name/[[$iterm getMTerm] getName] joins [[$iterm getNet] getName] [microns $nearest] um from its nearest pin"
    set longest [expr {max($longest, $nearest)}]
  }
}
puts "report: longest new connection [microns $longest] um, reach [microns $reach] um"
if {$longest > $reach} {
  puts "report: longest new connection is beyond the reach"
}

# Reroute only the changed nets
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "report: [llength $new_nets] new nets, [llength $touched] nets rewired, [llength $used] spare gates used"

# Time the new paths on the global routes at both corners
estimate_parasitics -global_routing
foreach net $new_nets {
  foreach {delay label} {max setup min hold} {
    set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "report: [$net getName] $label no timed path"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "report: %s %s slack %.1f ps on the global routes" [$net getName] $label $slack]
  }
}

# Route in detail and check
detailed_route -output_drc change_drc.rpt -verbose 0
puts "report: [finish_route] detailed route violations"
puts "report: [check_wiring] wiring faults"

# Write the changed top and the list of used spares
set output [open used_spares.txt w]
puts $output [join [lsort $used] "\n"]
close $output
set output [open changed_nets.txt w]
puts $output [join [lsort [lmap net [concat $new_nets $touched] {$net getName}]] "\n"]
close $output
write_db 10_finish.odb
write_def final.def
write_verilog final.v

# Time the extracted wires at both corners
time_extracted_wires
set changed [lmap net [concat $new_nets $touched] {$net getName}]
set crossed [lmap net [time_llr_ready after] {expr {[lsearch -exact $changed $net] >= 0 ? $net : [continue]}}]
puts "report: [llength $station_nets] nets on the llr_ready paths, [llength $crossed] of them changed\
[expr {[llength $crossed] ? "([join $crossed {, }])" : ""}]"
report_final 1
