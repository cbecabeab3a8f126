# Top-level corners and the previous stage

source $::env(FLOW_DIR)/common.tcl
read_settings
set views $::env(TOP_PARTITION_VIEWS)

# Read the views of the slow and the fast corner
# Each corner takes the partition's view written for it alone.
define_corners ss ff
read_cell_lefs
foreach corner {ss ff} library {SS FF} {
  read_cell_libraries $library -corner $corner
  read_liberty -corner $corner $views/antenna_${corner}.lib
}

# Open the previous stage and read the constraints
# The partition's LEF came in with the floorplan and is kept in the database.
set stages {6_place 7_stitch 8_cts 9_route 10_finish}
open_backend_stage $stages

# Keep the LLR station's logic in its region
# The region holds the station's registers, and cells that join no group are kept out of it, so
# the station's hold muxes, its output inverters and the buffers of its ports would crowd the
# south strip at the region's west end, each bit crossing that edge several times. A logic cell
# joins the region's group when its output reaches only station cells and LLR ports, up to two
# cells ahead of a station register, and a buffer or inverter when its nets reach only these.
# A buffer that drives the station from afar stays where repair put it, near its driver.
proc station_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(SDFH|DFF|ICG|TIE|TAP|FILL|BUF|INV)} [$master getName]]}]
}
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend nets [list $net [$iterm isOutputSignal]]
  }
  return $nets
}
proc reaches_station {net members} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![dict exists $members [$iterm getInst]]} {
      return 0
    }
  }
  foreach port [$net getBTerms] {
    if {![string match llr_* [$port getName]]} {
      return 0
    }
  }
  return 1
}
proc join_station_group {} {
  set group [$::block findGroup llr_station]
  if {$group eq "NULL"} {
    return
  }
  set members {}
  foreach inst [$group getInsts] {
    dict set members $inst 1
  }
  set joined 0
  for {set level 0} {$level < 2} {incr level} {
    set new {}
    foreach inst [$::block getInsts] {
      if {[dict exists $members $inst] || ![station_cell $inst]} continue
      set outputs [lmap pair [signal_nets $inst] {
        if {![lindex $pair 1]} continue
        lindex $pair 0
      }]
      if {[llength $outputs] != 1 || ![reaches_station [lindex $outputs 0] $members]} continue
      lappend new $inst
    }
    foreach inst $new {
      dict set members $inst 1
      $group addInst $inst
      incr joined
    }
  }
  set candidates {}
  foreach inst [$::block getInsts] {
    if {[dict exists $members $inst] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set nets [lmap pair [signal_nets $inst] {lindex $pair 0}]
    if {[llength $nets] == 2} {
      dict set candidates $inst $nets
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst nets} $candidates {
      foreach net $nets {
        set inside 1
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if {$other ne $inst && ![dict exists $members $other] && ![dict exists $candidates $other]} {
            set inside 0
          }
        }
        foreach port [$net getBTerms] {
          if {![string match llr_* [$port getName]]} {
            set inside 0
          }
        }
        if {!$inside} {
          dict unset candidates $inst
          set changed 1
          break
        }
      }
    }
  }
  dict for {inst nets} $candidates {
    $group addInst $inst
    incr joined
  }
  puts "report: $joined cells joined the LLR station's region"
}

# Spread the LLR station over its pins
# Global placement packs the station at the west end of its region, nearest the column, so all
# its inputs and its output wires run side by side there. Each output register, with the cells
# between it and its pin and the two levels of logic ahead of it, is moved above its own pin.
# Every other cell of the station then moves to the middle of the cells it is wired to.
proc move_to {inst x} {
  set box [$inst getBBox]
  $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [$box yMin]
}
proc spread_station {} {
  set group [$::block findGroup llr_station]
  if {$group eq "NULL"} {
    return
  }
  set members {}
  foreach inst [$group getInsts] {
    dict set members $inst 1
  }
  set box [[lindex [[$group getRegion] getBoundaries] 0] getBox]
  set anchored {}
  foreach port [$::block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || ![string match llr_* [$port getName]]} continue
    set port_box [$port getBBox]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set net [$port getNet]
    set cells {}
    for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $members [$iterm getInst]]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [dict exists $anchored $driver]} break
      lappend cells $driver
      if {[string match SDFH* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm D] getNet]
        for {set logic 0} {$logic < 2 && $net ne "NULL"} {incr logic} {
          set driver {}
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $members [$iterm getInst]]} {
              set driver [$iterm getInst]
            }
          }
          if {$driver eq "" || [dict exists $anchored $driver]} break
          lappend cells $driver
          set net [[lindex [lmap iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set iterm
          }] 0] getNet]
        }
        break
      }
      set input [$driver findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    foreach cell $cells {
      move_to $cell $x
      dict set anchored $cell 1
    }
  }
  # Hold the ready side of the 1.2 GHz grade's station at the ready pin
  # Its head, count, full bit and output selects are the only registers that llr_ready reaches
  # there. Left to the averaging below, the full bit sat 74 um from the pin, and the ready paths
  # kept 8 ps of setup, too little for hold repair to add the delay that the fast corner wants.
  set ready_box [[$::block findBTerm llr_ready] getBBox]
  set ready_x [expr {([$ready_box xMin] + [$ready_box xMax]) / 2}]
  foreach inst [$group getInsts] {
    if {[regexp {^u_station\.(show|head|used|full)\M} [$inst getName]]} {
      move_to $inst $ready_x
      dict set anchored $inst 1
    }
  }
  for {set round 0} {$round < 3} {incr round} {
    foreach inst [$group getInsts] {
      if {[dict exists $anchored $inst]} continue
      set sum 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 10} continue
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lassign [$other getAvgXY] found x y
            set sum [expr {$sum + $x}]
            incr count
          }
        }
      }
      if {$count} {
        move_to $inst [expr {max([$box xMin], min([$box xMax], $sum / $count))}]
      }
    }
  }
  puts "report: [dict size $anchored] station cells moved above their pins"
}
