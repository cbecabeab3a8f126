# Top-level libraries and the previous stage

source $::env(FLOW_DIR)/common.tcl
read_settings
set abstract $::env(TOP_PARTITION_VIEWS)

# Read the views of the slow corner, the partition's among them
read_cell_lefs
read_cell_libraries SS
read_liberty $abstract/antenna_ss.lib

# Open the previous stage
# The partition's LEF is read only before the first stage, and is kept in every database after it.
open_previous_stage [list $abstract/antenna.lef]
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_cell_dont_use

set block [ord::get_db_block]
