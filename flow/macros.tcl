# SRAM cluster placement

source $::env(FLOW_DIR)/load.tcl
source plan.tcl

# Find the SRAMs and fill the slots in name order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] > [llength $sram_slots]} {
  error "[llength $srams] SRAMs for [llength $sram_slots] slots"
}

foreach name $srams slot [lrange $sram_slots 0 [expr {[llength $srams] - 1}]] {
  lassign $slot x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  puts "report: $name at $x $y $orient"
}

save_stage
