# Top-level fill and final views

source $::env(FLOW_DIR)/top_late.tcl

fill_rows
check_route

# Write the final views before extraction, which drops the router's patches
save_final

# Time the extracted wires at both corners
time_extracted_wires
report_final 1
