# Top-level fill and final views

source $::env(FLOW_DIR)/top_backend.tcl

# Fill every gap in the rows
# Decap cells are left out, because cells added after routing can break spacing to its wires.
# Each threshold has its own fillers, which match the implant of the cells beside them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Check the route once more
detailed_route -check_only -verbose 0
puts "report: [detailed_route_num_drvs] detailed route violations after fill"
puts "report: [check_wiring] wiring faults"

# Write the final views before extraction, which drops the router's patches
save_stage
write_def final.def
write_verilog final.v

# Time the extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > final_hold.txt
report_tree
report_corners final
report_design_area
