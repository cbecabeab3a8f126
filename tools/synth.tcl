# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner in three thresholds, the SRAM last
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]

# Bar cells without a scan twin or layout trouble
# DFFHQx4 and the set/reset and low-phase flops have no scan flop to swap to, the *x1p* and *xp* cells
# crowd pins, and scan flops and clock gates come only from the scan swap and the RTL's wrapper.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Price the leakiest threshold to hold the SLVT share
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Keep the modules that the level names apart, such as each SRAM channel's read selection
foreach module $::env(SYNTH_KEEP) {
  set_keep_hierarchy $module
}

# Read the design, with the defines of the make call (DEMAP_LANES for LANES=1)
foreach box $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $box
}
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the clock gates that the clock_gate wrapper instantiates
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort medium
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist -flat $out/synth.v
