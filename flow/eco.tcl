# Functional ECO on the routed top

source $::env(FLOW_DIR)/common.tcl
read_settings
set views $::env(TOP_PARTITION_VIEWS)

# Read both corners and the routed start
define_corners ss ff
read_cell_lefs
foreach corner {ss ff} library {SS FF} {
  read_cell_libraries $library -corner $corner
  read_liberty -corner $corner $views/antenna_${corner}.lib
}
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::platform/setRC.tcl
set_cell_dont_use
set_wire_rc -clock -layer M5
read_constraints 1

# Note where every start cell stands
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}

# Time the start on extracted wires
time_extracted_wires
report_corners start

# Open an incremental route with the top's layers and adjustments
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M3-M5 0.20
set_global_routing_layer_adjustment M7 0.10
remove_fillers
global_route -start_incremental

# Procedures of the edit file
# Database names keep the brackets of bus bits escaped.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start"
  }
  return $inst
}
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}
proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name/$pin has no net"
  }
  return [$iterm getNet]
}

# An input port's net reaches the logic through its port buffer
proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}
proc tie_net {value} {
  error "eco: the patch needs a constant $value, which the edit does not make"
}
proc new_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  lappend ::new_cells [odb::dbInst_create $::block $master $name]
}
proc output_net {name pin} {
  set net [odb::dbNet_create $::block ${name}_$pin]
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
  return $net
}
proc connect_pin {name pin net} {
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
}
proc move_endpoint {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  lappend ::old_nets $old
}

# Bring in the changed cones
set new_cells {}
set old_nets {}
set touched_nets {}
source $::env(ECO_EDITS)
puts "report: [llength $new_cells] cells added, [llength $old_nets] register inputs moved"

# Sweep the gates that drive nothing
# A net without loads loses its driver, unless that is a register, a macro or a tie cell, and the
# driver's inputs are looked at in turn.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[loads_of $net] > 0} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch] || [$driver isBlock] \
      || [regexp {^(SDF|DFF|ICG|TIE|DHL|DLL)} [[$driver getMaster] getName]]} continue
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
      incr outputs
    }
  }
  if {$outputs} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      lappend inputs $input
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    touch $input
    lappend queue $input
  }
}
set removed_nets 0
dict for {name net} $touched_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "report: [llength $removed] cells swept, $removed_nets nets removed"
set output [open removed_cells.txt w]
puts $output [join [lsort $removed] \n]
close $output

# Place each new cell at the middle of the pins that it is wired to
# Cells that feed each other are placed in a few rounds, each taking the places of the round before.
set placed {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $new_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
        lassign [$other getAvgXY] found x y
        if {!$found} {
          lassign [[$neighbour getBBox] xMin] x
          set y [[$neighbour getBBox] yMin]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
puts "report: [dict size $placed] of [llength $new_cells] new cells given a place"

# Count the start cells that moved
proc report_moves {name} {
  set moved 0
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $::start_places $inst_name] && [$inst getLocation] ne [lindex [dict get $::start_places $inst_name] 1]} {
      incr moved
      puts "moved: $inst_name from [lindex [dict get $::start_places $inst_name] 1] to [$inst getLocation], [$inst getPlacementStatus]"
    }
  }
  puts "report: $moved start cells moved after $name"
}

# Legalize the cells that are not the start's, with every start cell fixed
# The legalizer moved a few LOCKED cells aside for resized new ones, so start cells are FIRM (FIXED in DEF)
# while it runs.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_places [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Take the wires off every net whose pins changed, and route those nets again
# These are the nets that the edit touched and every net of a cell that is not the start's.
proc route_changed_nets {name} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_places [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        touch $net
      }
    }
  }
  set rerouted 0
  dict for {net_name net} $::touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "report: $name, [dict size $::touched_nets] nets to route again, $rerouted of them wired"
  global_route -end_incremental -congestion_report_file eco_congestion.rpt
  estimate_parasitics -global_routing
  report_corners $name
}

legalize_new_cells
report_moves legalization
route_changed_nets eco_groute

# Repair the new logic's timing on the global routes
# Every start cell is kept as it is, and so is every start net without a pin on a new cell, so
# that repair sizes and buffers only the new logic.
global_route -start_incremental
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set new_logic_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set new_logic_nets [[$iterm getNet] getName] 1
    }
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $new_logic_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
repair_design
report_moves repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
report_moves repair_timing

# Put back the start cells that repair moved
# Repair's own legalization moves a neighbour now and then, even one kept untouched. It goes back to
# its place, and the legalizer then finds room for the new cells around it.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  set location [lindex [dict get $start_places $name] 1]
  if {[$inst getLocation] ne $location} {
    $inst setLocation {*}$location
  }
}
foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
legalize_new_cells
report_moves legalization
route_changed_nets eco_repaired

# Count the start cells that moved or changed
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  lassign [dict get $start_places $name] master location status
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  if {[$inst getMaster] ne $master} {
    incr resized
  }
}
set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    incr repair_cells
  }
}
puts "report: $repair_cells repair cells, $moved start cells moved, $resized resized"
route_in_detail

# Fill, write the ECO's views and time them
fill_rows
check_route
set ::stage eco
save_final
time_extracted_wires
write_spef final.spef
report_final 1
