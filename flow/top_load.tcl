# Top-level libraries and the previous stage

set level $::env(LEVEL)
set stage $::env(STAGE)
set platform $::env(PLATFORM_DIR)
set abstract $::env(TOP_PARTITION_VIEWS)
set_thread_count $::env(THREADS)

# Read the views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz] {
    read_liberty $lib
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $abstract/antenna_ss.lib

# Open the previous stage
# The partition's LEF is read only before the first stage, and is kept in every database after it.
set stages {synth 1_floorplan 2_macros 3_pins 4_scan 5_grid 6_place 7_groute}
set previous [lindex $stages [expr {[lsearch $stages $stage] - 1}]]
if {$previous eq "synth"} {
  read_lef $abstract/antenna.lef
  read_verilog synth.v
  link_design $level
} else {
  read_db $previous.odb
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

set block [ord::get_db_block]

# Save a stage as a database and a DEF
proc save_stage {} {
  write_db $::stage.odb
  write_def $::stage.def
}
