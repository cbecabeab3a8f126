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

# Repair timing on the global routes
estimate_parasitics -global_routing
read_constraints 1
estimate_parasitics -global_routing
report_corners groute
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_route -congestion_report_file route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners repaired

# Repair antennas
# ASAP7's technology LEF has no antenna rules, so the check is expected to find none.
set antennas [check_antennas]
puts "report: $antennas antenna violations on the global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# Route in detail
# finish_route leaves out the markers between abutting macros, so those are counted from the
# router's report as well.
detailed_route -output_drc route_drc.rpt -verbose 1
set violations [finish_route]
set input [open route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $input]]
close $input
puts "report: $violations detailed route violations, $markers markers in route_drc.rpt"
puts "report: [check_wiring] wiring faults"

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints 1
report_corners routed
foreach corner {ss ff} {
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}

save_stage
