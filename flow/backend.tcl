# Both corners and the previous stage

source $::env(FLOW_DIR)/common.tcl
read_settings

# Read the views of the slow and the fast corner
define_corners ss ff
read_cell_lefs
foreach corner {ss ff} library {SS FF} {
  read_cell_libraries $library -corner $corner
}

# Open the previous stage and read the constraints
set stages {6_place 7_stitch 8_cts 9_route 10_finish}
open_backend_stage $stages
