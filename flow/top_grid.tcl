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
# Chains 1 and 3 and the LLR bus run north on M7 over the south partitions, so no M7 strap may
# stand in the x range of their pins. The tag pins between chain 3 and the LLR bus join that band.
proc pin_x {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}
set guard 1.0
set bands [list \
  [list [expr {[pin_x {smp_i1[0]}] - $guard}] [expr {[pin_x {smp_q1[31]}] + $guard}]] \
  [list [expr {[pin_x {smp_i3[0]}] - $guard}] [expr {[pin_x llr_ready] + $guard}]]]

# Build the core grid
# M1 and M2 follow the rows, and M5 and M6 straps cover the column and channels as in the
# partition. The partitions' obstructions cut them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay M7 straps over every span between the bands
# A pair of straps every 10.8 um lands on each partition's M6 supply pins.
set m7_pitch 10.8
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set spans {}
set west $core_west
foreach band $bands {
  lappend spans [list $west [lindex $band 0]]
  set west [lindex $band 1]
}
lappend spans [list $west $core_east]
foreach span $spans {
  lassign $span west east
  set count [expr {int(floor(($east - $west - 2.0) / $m7_pitch))}]
  if {$count < 1} {
    continue
  }
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch $m7_pitch \
    -offset [expr {$west - $core_west + 1.0}] -number_of_straps $count
  puts [format "report: M7 straps: %d pairs from %.1f to %.1f um" $count $west $east]
}
foreach band $bands {
  puts [format "report: M7 kept free for buses: %.1f to %.1f um" {*}$band]
}

# Lay the M8 and M9 mesh
# Each net has a strap every 40 um on both layers, and its bumps stand on its M9 straps.
set mesh_pitch 40.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $mesh_pitch -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $mesh_pitch -offset 10.0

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
# Each bump stands on an M9 strap of its net, every 40 um along it, with the two nets staggered
# by half that, so that every bump of a rail has a neighbour of the same rail within 40 um.
set die_north [expr {[$die yMax] / double($dbu)}]
set bumps [open bumps.txt w]
puts $bumps "# net layer x y"
set sources [open power_sources.toml w]
set count 0
foreach net {VDD VSS} first {20.0 40.0} {
  set points {}
  set xs {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend xs [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  foreach x [lsort -real -unique $xs] {
    for {set y $first} {$y < $die_north - 10.0} {set y [expr {$y + $mesh_pitch}]} {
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
