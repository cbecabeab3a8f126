# Top-level global route

source $::env(FLOW_DIR)/top_load.tcl

# Route signals on M2 to M7 and the clock on M4 to M7
# M8 and M9 carry power only. A quarter of every layer is kept back for the detailed router.
# Congestion is reported, not fatal, so that the routed timing of a congested trial is still seen.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file groute_congestion.rpt -allow_congestion -verbose

# Report the slow corner on routed wire estimates
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > groute_paths.txt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts [format "report: setup WNS %.1f ps, TNS %.1f ps" [expr {min($wns, 0) * 1e12}] [expr {$tns * 1e12}]]

save_stage
