# Both corners and the previous stage

set level $::env(LEVEL)
set stage $::env(STAGE)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Read the views of the slow and the fast corner
define_corners ss ff
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach corner {ss ff} library {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library}_nldm_${version}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${library}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# Open the previous stage
set stages {6_place 7_stitch 8_cts 9_route 10_finish}
read_db [lindex $stages [expr {[lsearch $stages $stage] - 1}]].odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# The tree is estimated on M5, the layer it is routed on. The platform's clock value is the
# resistance of the thinner layers, about 2.7 times that of M5.
set_wire_rc -clock -layer M5

# Read the constraints
# Once the tree is built, the port budgets count from its mean arrival, so the clock tree stage
# and those after it read them again on each new tree or wire estimate. scan_en is left free,
# so that the shift paths from QN to SI get hold repair as well.
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
}
read_constraints [expr {[lsearch $stages $stage] > [lsearch $stages 8_cts]}]

# Report setup and hold at each corner
proc report_corners {name} {
  foreach corner {ss ff} {
    set setup [worst_slack -max -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "report: %s %s setup slack %.1f ps, TNS %.0f ps, hold slack %.1f ps" \
      $name $corner $setup $tns $hold]
  }
}

# Save a stage as a database and a DEF
proc save_stage {} {
  write_db $::stage.odb
  write_def $::stage.def
}
