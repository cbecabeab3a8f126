# Top-level taps, power grid and bumps

source $::env(FLOW_DIR)/top_load.tcl
source plan.tcl

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Place taps, with rows cut around the partition and SRAM halos
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the bands that the south buses need on M7
# The samples of chains 1 and 3 may run north on M7 over the south partitions, so no M7 strap
# may stand in the x range of their pins.
proc pin_x {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}
set guard 1.0
set bands [list \
  [list [expr {[pin_x {smp_i1[0]}] - $guard}] [expr {[pin_x {smp_q1[31]}] + $guard}]] \
  [list [expr {[pin_x {smp_i3[0]}] - $guard}] [expr {[pin_x {smp_q3[31]}] + $guard}]]]

# Build the core grid
# M1 and M2 follow the rows, and M5 and M6 straps cover the column and channels as in the
# partition. The partitions' obstructions cut them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay M7 straps over every span between the bands
# A pair of straps every 10.8 um lands on the partitions' M6 supply pins. Where a span ends at a
# band, a close pair of both nets stands right beside it, so that every partition is fed on both
# rails from both sides of the band. Over the partitions the pairs are close as well, and one
# stands on the middle of the supply pins, where the drop analysis feeds a partition's current
# into them.
set m7_pitch 10.8
set m7_width 0.544
set close_spacing 0.3
set close_pair [expr {2 * $m7_width + $close_spacing}]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set spans {}
set west $core_west
foreach band $bands {
  lappend spans [list $west [lindex $band 0]]
  set west [lindex $band 1]
}
lappend spans [list $west $core_east]
set partition_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "antenna"} {
    set box [$inst getBBox]
    lappend partition_middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
proc close_pair {west} {
  add_pdn_stripe -grid core -layer M7 -width $::m7_width -spacing $::close_spacing -pitch $::m7_pitch \
    -offset [expr {$west - $::core_west}] -number_of_straps 1
}
foreach span $spans {
  lassign $span west east
  set first $west
  set last $east
  if {$west > $core_west} {
    close_pair [expr {$west + $close_spacing}]
    set first [expr {$west + $close_spacing + $close_pair}]
  }
  if {$east < $core_east} {
    close_pair [expr {$east - $close_spacing - $close_pair}]
    set last [expr {$east - $close_spacing - $close_pair - 1.0}]
  }
  set middle {}
  foreach center $partition_middles {
    if {$center > $first && $center < $last} {
      set middle $center
    }
  }
  if {$middle eq ""} {
    set count [expr {int(floor(($last - $first - 1.0 - $m7_pitch / 2 - $m7_width) / $m7_pitch)) + 1}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
      -pitch $m7_pitch -offset [expr {$first - $core_west + 1.0}] -number_of_straps $count
  } else {
    set start [expr {$middle - ($m7_width + $close_spacing) / 2}]
    while {$start - $m7_pitch >= $first + 1.0} {
      set start [expr {$start - $m7_pitch}]
    }
    set count [expr {int(floor(($last - $start - $m7_width * 1.5 - $close_spacing) / $m7_pitch)) + 1}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $close_spacing -pitch $m7_pitch \
      -offset [expr {$start - $core_west}] -number_of_straps $count
  }
  puts [format "report: M7 straps: %d pairs from %.1f to %.1f um" $count $west $east]
}
foreach band $bands {
  puts [format "report: M7 kept free for buses: %.1f to %.1f um" {*}$band]
}

# Lay the M8 and M9 mesh
# M9 has a strap of each net every 40 um. M8 has one every 20 um, which halves the run on M7 to
# the next M8 strap of the same net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 40.0 -offset 10.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between the upper straps break the cut spacing rules, so the cut
# pitches are given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins to the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells antenna
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs' M4 rails to the straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check the grid
# The supply enters at the bumps, which are no terminals of the database.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Write the bumps
# Each bump stands where an M9 strap crosses an M8 strap of its net, so that it feeds both layers
# at once, on every other such M8 strap. The rails are staggered by 10 um in y and 20 um in x.
proc strap_centers {net layer} {
  set centers {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
      lappend centers [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}] \
        [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $::dbu}] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  return $centers
}
set bumps [open bumps.txt w]
puts $bumps "# net layer x y"
set sources [open power_sources.toml w]
set count 0
foreach net {VDD VSS} {
  set columns [strap_centers $net M9]
  set rows [lsort -real -unique [lmap wire [strap_centers $net M8] {lindex $wire 1}]]
  set points {}
  foreach column [lsort -real -index 0 $columns] {
    lassign $column x center_y x_min y_min x_max y_max
    for {set index 0} {$index < [llength $rows]} {incr index 2} {
      set y [lindex $rows $index]
      if {$y * $dbu < $y_min || $y * $dbu > $y_max} continue
      puts $bumps [format "%s M9 %.3f %.3f" $net $x $y]
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
      incr count
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $bumps
close $sources
puts "report: $count bumps written to bumps.txt and power_sources.toml"

save_stage
