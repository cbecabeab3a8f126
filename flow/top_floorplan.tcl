# Top-level floorplan

source $::env(FLOW_DIR)/top_load.tcl

# Derive the outline, partition slots and SRAM column, or keep the outline that TOP_DIE gives
set die {}
if {[info exists ::env(TOP_DIE)] && $::env(TOP_DIE) ne ""} {
  set die [list --die {*}$::env(TOP_DIE)]
}
exec $::env(PYTHON) $::env(FLOW_DIR)/top_floorplan.py synth.v --platform $platform \
  --partition-lef $abstract/antenna.lef --utilization $::env(TOP_UTILIZATION) \
  --channel $::env(TOP_CHANNEL) --halo $::env(SRAM_HALO) --margin $::env(CORE_MARGIN) \
  --aspect $::env(TOP_ASPECT) --sram-columns $::env(TOP_SRAM_COLUMNS) {*}$die --tcl plan.tcl --report floorplan.txt >@ stdout
source plan.tcl

# Rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

save_stage
