# Loader of the top's stages after routing: the clock slew ECO and the fill
# It reads the slow and the fast corner as the back end does (top_backend.tcl), and opens the stage
# before this one in the list below, which has the ECO between route and fill.

source $::env(FLOW_DIR)/common.tcl
read_settings
set views $::env(TOP_PARTITION_VIEWS)

define_corners ss ff
read_cell_lefs
foreach corner {ss ff} library {SS FF} {
  read_cell_libraries $library -corner $corner
  read_liberty -corner $corner $views/antenna_${corner}.lib
}
set stages {6_place 7_stitch 8_cts 9_route 9_eco 10_finish}
open_backend_stage $stages
