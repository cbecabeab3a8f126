# Taps and power grid

source $::env(FLOW_DIR)/load.tcl
source plan.tcl

# Place taps, with rows cut around the SRAM halos
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the core straps
# The channels between SRAM columns are short rows fed only by the M5 straps that cross them.
# The pitch (2.4 to 2.9 um) and offset are chosen so that a VDD and a VSS strap stand near both
# ends of every channel and near the west edge of the logic beside the cluster, because a rail
# fed from one end is where the drop used to peak.
set strap_pair 0.312
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set sram_master [$inst getMaster]
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {[$box xMin] / double($dbu) - $sram_halo}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu) + $sram_halo}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# List the free spans beside the SRAMs, row band by row band
set free_spans {}
foreach box $sram_boxes {
  set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  set edges [list $core_west]
  foreach other [lsort -real -index 0 $sram_boxes] {
    lassign $other x0 y0 x1 y1
    if {$y0 < $y && $y < $y1} {
      lappend edges $x0 $x1
    }
  }
  lappend edges $core_east
  foreach {west east} $edges {
    if {$east - $west > 1.0} {
      lappend free_spans [list $west $east]
    }
  }
}
set free_spans [lsort -unique $free_spans]

# Score a pitch and offset by the longest rail run from a span's edge or middle to its strap
proc strap_reach {pitch offset} {
  global strap_pair core_west free_spans
  set worst 0
  foreach span $free_spans {
    lassign $span west east
    foreach shift [list 0 [expr {$strap_pair - 0.12}]] {
      set first [expr {$core_west + $offset + $shift}]
      set x [expr {$first + ceil(($west + 0.1 - $first) / $pitch) * $pitch}]
      if {$x > $east - 0.1} {
        return inf
      }
      set reach [expr {$x - $west}]
      while {$x + $pitch <= $east - 0.1} {
        set x [expr {$x + $pitch}]
        set reach [expr {max($reach, $pitch / 2)}]
      }
      set worst [expr {max($worst, $reach, $east - $x)}]
    }
  }
  return $worst
}

# Search the pitch from the widest down, and keep a narrower one only where it reaches clearly less
set best_reach inf
for {set pitch_step 0} {$pitch_step <= 20} {incr pitch_step} {
  set pitch [expr {2.88 - $pitch_step * 0.024}]
  for {set offset_step 0} {$offset_step < $pitch / 0.012} {incr offset_step} {
    set offset [expr {0.06 + $offset_step * 0.012}]
    set reach [strap_reach $pitch $offset]
    if {$reach < $best_reach - 0.02} {
      set strap_pitch [format %.3f $pitch]
      set strap_offset [format %.3f $offset]
      set best_reach $reach
    }
  }
}
puts [format "report: M5 straps every %s um from %s um, longest rail run %.2f um" $strap_pitch $strap_offset $best_reach]

# Build the core grid
# M1 and M2 follow the rows, M5 and M6 straps cover the whole partition, and the M6 straps
# become its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 rails to the straps
# The pairs are centred on the SRAM, so that the outer ones land on the full length of the rails.
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_pairs [expr {int(($sram_width - $strap_pair - 0.2) / $strap_pitch) + 1}]
set sram_offset [expr {($sram_width - ($sram_pairs - 1) * $strap_pitch - $strap_pair) / 2 + 0.06}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $sram_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
puts [format "report: %d strap pairs over each SRAM from %.3f um" $sram_pairs $sram_offset]

pdngen

# Cut the supply pins into pieces under the top's strap pairs
# The top's drop analysis feeds each pin shape's share of the partition current in at the
# middle of that shape. Whole-width pins take it all in along the partition's middle, so each
# M6 pin is cut into pieces where the top's M7 pairs land, every 10.8 um about the middle. The
# pieces are symmetric, so the mirrored copies land on them too, and the M6 straps between
# them stay in place.
set pin_pitch 10.8
set pin_length 2.16
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die dx] / 2.0) / $dbu}]
set pieces 0
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set first [expr {int(ceil(($x0 / double($dbu) + $pin_length / 2 - $middle) / $pin_pitch))}]
    set last [expr {int(floor(($x1 / double($dbu) - $pin_length / 2 - $middle) / $pin_pitch))}]
    for {set k $first} {$k <= $last} {incr k} {
      set west [expr {round(($middle + $k * $pin_pitch - $pin_length / 2) * $dbu)}]
      set east [expr {$west + round($pin_length * $dbu)}]
      if {$west < $x0 || $east > $x1} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $west $y0 $east $y1
      $bpin setPlacementStatus FIRM
      incr pieces
    }
  }
}
puts "report: $pieces supply pin pieces of $pin_length um every $pin_pitch um"

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
