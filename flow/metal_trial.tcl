# Metal-only trial change on the release layout

source $::env(FLOW_DIR)/common.tcl
read_settings
read_cell_lefs
read_db metal_start/10_finish.odb
set block [ord::get_db_block]

# Pick the first cluster's two inverters
# The trial drives the first inverter's input from the second's output, a change that no
# register sees, so the function stays the release's and only the spare wiring differs.
set inverters [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_*_invx1_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $inverters] < 2} {
  error "no pair of spare inverters"
}
regexp {^(spare_.*)_invx1_\d+$} [lindex $inverters 0] -> cluster
set first [$block findInst ${cluster}_invx1_1]
set second [$block findInst ${cluster}_invx1_2]
if {$first eq "NULL" || $second eq "NULL"} {
  error "$cluster has no inverters 1 and 2"
}
set tie_net [[$first findITerm A] getNet]
if {$tie_net eq "NULL" || [$tie_net getName] ne "${cluster}_low"} {
  error "[$first getName]/A is not on ${cluster}_low"
}
if {[[$second findITerm Y] getNet] ne "NULL"} {
  error "[$second getName]/Y is not open"
}

# Rewire the spares and route only the changed nets
if {$level eq "antenna"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
global_route -start_incremental
$first setDoNotTouch false
$second setDoNotTouch false
[$first findITerm A] disconnect
set trial_net [odb::dbNet_create $block ${cluster}_trial]
[$second findITerm Y] connect $trial_net
[$first findITerm A] connect $trial_net
odb::dbWire_destroy [$tie_net getWire]
global_route -end_incremental
detailed_route -output_drc trial_drc.rpt -verbose 0
puts "report: [$second getName]/Y drives [$first getName]/A on ${cluster}_trial, ${cluster}_low rerouted"
puts "report: [finish_route] detailed route violations"
puts "report: [check_wiring] wiring faults"

write_db trial.odb
write_def trial.def
