# Scan flop swap

source $::env(FLOW_DIR)/load.tcl

swap_scan_flops
save_stage
