# Partition floorplan

source $::env(FLOW_DIR)/load.tcl

# Derive the outline and SRAM slots from synthesis
set die_width {}
if {$::env(PARTITION_DIE_WIDTH) ne ""} {
  set die_width [list --die-width $::env(PARTITION_DIE_WIDTH)]
}
exec $::env(PYTHON) $::env(FLOW_DIR)/floorplan.py synth.v --platform $platform \
  --utilization $::env(UTILIZATION) --hold-buffers $::env(SRAM_HOLD_BUFFERS) \
  --channel-density $::env(CHANNEL_DENSITY) --halo $::env(SRAM_HALO) \
  --margin $::env(CORE_MARGIN) --arrangement $::env(SRAM_ARRANGEMENT) {*}$die_width \
  --tcl plan.tcl --report floorplan.txt >@ stdout
source plan.tcl

# Rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

save_stage
