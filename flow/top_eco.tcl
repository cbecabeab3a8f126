# Clock slew ECO on the routed top
#
# Sign-off holds every register and SRAM clock pin to a slew of at most 60 ps at the typical
# corner. The tree builder's own target is that limit (CTS_MAX_SLEW), and a leaf whose sinks spread
# along a row can end a little over it once routed. This stage steps such a leaf's driver up in
# size, on the routed database, and routes only the nets at its pins again. ECO_STEP picks the step:
#   find   time the clock pins of ECO_DB at the typical corner on extracted wires, with the via
#          values of sign-off; for each net with a pin over ECO_CLOCK_SLEW (ps), step its driving
#          buffer up one size at a time until every pin of the net is under it; write eco_cells.txt
#   apply  on 9_route.odb: swap those buffers, each into the place of the nearest decap cell that
#          holds it, take the wires off their input and output nets and route those again; with no
#          buffer listed, 9_route is copied unchanged
#   check  time 9_eco.odb as find does, and stop with an error if a pin is still over the target
# The slow and fast corners' slack of the result, and the wiring check after fill, are the fill
# stage's, as before.

source $::env(FLOW_DIR)/common.tcl
read_settings
set step $::env(ECO_STEP)
set target $::env(ECO_CLOCK_SLEW)

# Buffer sizes in order of drive; the flow does not use the xp sizes
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# Read the database at the typical corner, extract its wires and time them
# The technology LEF gives the cut layers no resistance, so they take the platform's via values
# (ohms a cut), as sign-off does.
proc time_typical {db} {
  read_cell_lefs
  read_cell_libraries TT
  read_liberty $::env(TOP_PARTITION_VIEWS)/antenna_tt.lib
  read_db $db
  set ::block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  set_cell_dont_use
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef eco_typical.spef
  read_spef eco_typical.spef
  read_constraints 1
}

# The register and SRAM clock pins, by net; clock gates are left out, as sign-off leaves them out
proc sink_nets {} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend nets $net $pin
  }
  return $nets
}

# The worst slew of a net's sinks, in ps
proc worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The next buffer size of the same threshold, or nothing
proc next_size {master} {
  if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
    return {}
  }
  set index [lsearch $::sizes $size]
  if {$index < 0 || $index == [llength $::sizes] - 1} {
    return {}
  }
  return [lindex $::sizes $index+1]_$suffix
}

if {$step in {find check}} {
  time_typical $::env(ECO_DB)
  set nets [sink_nets]
  set over 0
  set pins 0
  dict for {net loads} $nets {
    incr pins [llength $loads]
    foreach pin $loads {
      if {[get_property $pin slew_max] > $target} {
        incr over
      }
    }
  }
  set worst [worst_slew [concat {*}[dict values $nets]]]
  puts [format "report: %s: worst clock pin slew %.1f ps at the typical corner, %d of %d pins over %s ps" \
    $step $worst $over $pins $target]
  if {$step eq "check"} {
    if {$over} {
      error "$over clock pins are still over $target ps"
    }
    exit
  }

  # Step each net's driver up until its pins are under the target
  set output [open eco_cells.txt.new w]
  puts $output "# Clock buffers to resize, written by the ECO's find step: instance, old master, new master"
  dict for {net loads} $nets {
    set before [worst_slew $loads]
    if {$before <= $target} continue
    set driver [[$block findNet $net] getFirstOutput]
    if {$driver eq "NULL"} {
      error "$net has no driver"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    set master $old
    while {[worst_slew $loads] > $target} {
      set master [next_size $master]
      if {$master eq ""} {
        error "$name ($old) drives $net, and no larger buffer brings its pins under $target ps"
      }
      replace_cell [get_cells $name] [get_lib_cells $master]
    }
    puts $output "$name $old $master"
    puts [format "report: find: %s drives %s (%d pins): %s to %s, worst pin %.1f to %.1f ps" \
      $name $net [llength $loads] $old $master $before [worst_slew $loads]]
  }
  close $output
  file rename -force eco_cells.txt.new eco_cells.txt
  exit
}

if {$step ne "apply"} {
  error "ECO_STEP is find, apply or check"
}

# Apply the resizes on the routed database
set resizes {}
set input [open eco_cells.txt]
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line name old new
  dict set resizes $name $new
}
close $input
if {![dict size $resizes]} {
  file copy -force 9_route.odb 9_eco.odb
  file copy -force 9_route.def 9_eco.def
  puts "report: apply: no clock buffer to resize, 9_route copied unchanged"
  exit
}

source $::env(FLOW_DIR)/top_late.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Swap the masters, each buffer into the place of the nearest decap cell that is wide enough
# The rows around a leaf buffer are full, since decap takes most free sites, and the legaliser moved
# a wider buffer 215 um away. So the decap cell nearest to the buffer whose width holds the new
# master is taken out, and the buffer takes its origin and orientation. The fill stage fills the
# sites that either leaves free.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set decaps {}
foreach inst [$block getInsts] {
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    lappend decaps $inst
  }
}
set db [ord::get_db]
set touched {}
dict for {name new} $resizes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    error "no master $new"
  }
  lassign [centre [$inst getBBox]] x y
  set best {}
  set best_distance {}
  foreach decap $decaps {
    if {[[$decap getMaster] getWidth] < [$master getWidth]} continue
    lassign [centre [$decap getBBox]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $decap
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no decap cell is as wide as $new"
  }
  set decaps [lsearch -all -inline -not -exact $decaps $best]
  lassign [$best getOrigin] ox oy
  set orient [$best getOrient]
  set decap_name [$best getName]
  set decap_master [[$best getMaster] getName]
  odb::dbInst_destroy $best
  $inst swapMaster $master
  $inst setOrient $orient
  $inst setOrigin $ox $oy
  $inst setPlacementStatus PLACED
  dict set touched $inst $best_distance
  puts [format "report: apply: %s is %s in place of %s (%s), %.3f um from where it was" $name $new \
    $decap_name $decap_master [expr {$best_distance / double($dbu)}]]
}
check_placement

# Route the swapped cells' nets again
set rerouted 0
dict for {inst distance} $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
global_route -end_incremental
puts "report: apply: $rerouted nets routed again"
detailed_route -output_drc eco_drc.rpt -verbose 1
puts "report: apply: [detailed_route_num_drvs] detailed route violations"
save_stage
