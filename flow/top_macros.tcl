# Partition and SRAM placement

source $::env(FLOW_DIR)/top_load.tcl
source plan.tcl

# Place the partitions
# -exact keeps each copy where the plan put it, which holds its M5 sample pins on the top's tracks.
foreach slot $partition_slots {
  lassign $slot name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set box [[$block findInst $name] getBBox]
  puts [format "report: %s at %.3f %.3f %s" $name [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $orient]
}

# Find the SRAMs and fill the column slots in name order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != [llength $sram_slots]} {
  error "[llength $srams] SRAMs for [llength $sram_slots] slots"
}
foreach name $srams slot $sram_slots {
  lassign $slot x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts "report: $name at $x $y $orient"
}

save_stage
