# Libraries and the previous stage

source $::env(FLOW_DIR)/common.tcl
read_settings

# Read the views of the slow corner
read_cell_lefs
read_cell_libraries SS

# Open the previous stage
open_previous_stage
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_cell_dont_use

set block [ord::get_db_block]
