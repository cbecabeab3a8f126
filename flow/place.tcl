# Global placement and placed timing

source $::env(FLOW_DIR)/load.tcl

# Place
set_routing_layers -signal M2-M6 -clock M4-M6
global_placement -timing_driven -routability_driven -density 0.72

# Place the spare clusters before repair moves the logic around them
source $::env(FLOW_DIR)/spares.tcl
place_spare_clusters

# Repair slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design

# Legalize before setup repair
# Repair works on legal places, because global placement leaves about 450 cells on the SRAMs and
# their halos, and legalization moves them up to 19 um. Legalized after repair, a predictor path
# across the cluster lost 65 ps.
detailed_placement

# Repair setup at the slow corner
# The weight multiplies of the prediction are a full stage of carry-save adders, and the
# placer alone leaves them on slow cells across the lane strip.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Report the slow corner with derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > place_paths.txt
report_checks -path_delay min -group_path_count 5 > place_hold.txt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts [format "report: setup WNS %.1f ps, TNS %.1f ps" [expr {min($wns, 0) * 1e12}] [expr {$tns * 1e12}]]
report_design_area

save_stage
