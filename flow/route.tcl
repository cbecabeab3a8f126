# Global and detailed route

source $::env(FLOW_DIR)/backend.tcl

# Route signals on M2 to M6 and the clock on M4 to M6
# A quarter of every layer is kept back for the detailed router, except on M3 and M6. M3 is the
# busiest vertical layer, and the M6 straps already take a further 7% of M6, whose last edges
# overflowed beside the SRAM read pins with the full reserve.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M6 0.10
global_route -congestion_report_file route_congestion.rpt -verbose

# Repair timing on the global routes and route again
repair_global_routes $::env(HOLD_MARGIN)
detailed_placement
check_placement

# Insert the decap into the legal placement
source $::env(FLOW_DIR)/spares.tcl
insert_decaps
global_route -congestion_report_file route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners repaired

# Repair antennas and route in detail
repair_route_antennas
route_in_detail 1

# Save the route before extraction, which drops the router's patches
save_stage

# Time the extracted wires
time_extracted_wires
report_corners routed
report_tree 0
