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

# Build the core grid
# M1 and M2 follow the rows, and M5 and M6 straps cover the column and channels as in the
# partition. The partitions' obstructions cut them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay the M7 strap pairs
# Over the partitions the pairs stand every 10.8 um about each partition's middle, on the
# pieces of its supply pins, so that its current enters under every pair. The column between
# the partitions has pairs of its own at the same pitch, centred in it.
set m7_pitch 10.8
set m7_width 0.544
set m7_spacing 0.3
set pair_width [expr {2 * $m7_width + $m7_spacing}]
set pin_length 2.16
set core_west [expr {[$core xMin] / double($dbu)}]
proc m7_pairs {middle count} {
  set first [expr {$middle - ($count - 1) * $::m7_pitch / 2 - $::pair_width / 2}]
  add_pdn_stripe -grid core -layer M7 -width $::m7_width -spacing $::m7_spacing -pitch $::m7_pitch \
    -offset [expr {$first - $::core_west}] -number_of_straps $count
  puts [format "report: M7 straps: %d pairs about %.3f um" $count $middle]
}
set partition_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "antenna"} {
    set box [$inst getBBox]
    lappend partition_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set partition_spans [lsort -unique -real -index 0 $partition_spans]
foreach span $partition_spans {
  lassign $span west east
  set half [expr {($east - $west) / 2}]
  m7_pairs [expr {$west + $half}] [expr {2 * int(floor(($half - $pin_length) / $m7_pitch)) + 1}]
}
set column_west [lindex $partition_spans 0 1]
set column_east [lindex $partition_spans end 0]
set column_margin 1.5
m7_pairs [expr {($column_west + $column_east) / 2}] \
  [expr {int(floor(($column_east - $column_west - 2 * $column_margin - $pair_width) / $m7_pitch)) + 1}]

# Lay the M8 and M9 mesh
# Each layer has a strap of each net every 10 um.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.0 -offset 3.0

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
  set column_index -1
  set shift [dict get {VDD 0 VSS 2} $net]
  foreach column [lsort -real -index 0 $columns] {
    incr column_index
    if {($column_index - $shift) % 4} continue
    lassign $column x center_y x_min y_min x_max y_max
    for {set index [expr {($column_index - $shift) % 8 / 2}]} {$index < [llength $rows]} {incr index 4} {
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
