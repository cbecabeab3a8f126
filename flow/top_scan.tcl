# Top-level scan flop swap

source $::env(FLOW_DIR)/top_load.tcl

swap_scan_flops
save_stage
