# Fill and final views

source $::env(FLOW_DIR)/backend.tcl

fill_rows
check_route

# Time the extracted wires at both corners
time_extracted_wires
report_final 0

# Write the final views
save_final
