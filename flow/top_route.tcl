# Top-level global and detailed route

source $::env(FLOW_DIR)/top_backend.tcl

# Route signals on M2 to M7 and the clock on M4 to M7
# M8 and M9 carry power only. A quarter of every layer is kept back for the detailed router,
# except a fifth on M3 to M5 and a tenth on M7, which carries 6% of the wire. With a quarter on
# all, two or three gcell edges stayed a track or two over, at the pin edge of an SRAM and at
# the corner of u_ant0 beside its scan pins, where half the gcell lies over the partition, and
# the detailed router closed them without a violation.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M3-M5 0.20
set_global_routing_layer_adjustment M7 0.10
file delete route_congestion.rpt
global_route -congestion_report_file route_congestion.rpt -verbose

# Count the gcell edges over capacity
proc report_overflow {name} {
  set edges 0
  if {[file exists route_congestion.rpt]} {
    set input [open route_congestion.rpt]
    set edges [regexp -all -line {^violation type:} [read $input]]
    close $input
  }
  puts "report: $name global route, $edges gcell edges over capacity"
}
report_overflow first

# Repair timing on the global routes
# The top repairs hold with its own margin, and reports the slow-corner setup that it costs.
repair_global_routes $::env(TOP_HOLD_MARGIN) 1 $::env(TOP_HOLD_SETUP_GUARD)
join_station_group
detailed_placement
check_placement

# Insert the decap into the legal placement
source $::env(FLOW_DIR)/spares.tcl
insert_decaps

# Route again on the repaired placement
# The router keeps the first route's congestion markers and writes them to its report when it
# finds none of its own, so they and the report are removed first.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete route_congestion.rpt
global_route -congestion_report_file route_congestion.rpt -verbose
report_overflow repaired
estimate_parasitics -global_routing
report_corners repaired

# Repair antennas and route in detail
repair_route_antennas
route_in_detail

# Save the route before extraction, which drops the router's patches
save_stage

# Time the extracted wires
time_extracted_wires
report_corners routed
report_tree
