# Flat timing across both levels

set platform $::env(PLATFORM_DIR)
set step $::env(FLAT_STEP)

# Extract one level's routed layout
# The technology LEF gives the cut layers no resistance, so they take the platform's via values
# (ohms a cut) before extraction, as sign-off does.
if {$step eq "extract"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
  read_def $::env(FLAT_DEF)

  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLAT_SPEF)
  exit
}

# Read one corner's libraries
# One corner a session, so that no view or latency of the other corner leaks into this one.
set corner $::env(FLAT_CORNER)
set library [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library}_nldm_${version}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${library}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Link the top with its four partition copies
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design demap
set copies [lsort [lmap cell [get_cells -filter "ref_name == antenna" *] {get_full_name $cell}]]
puts "flat: copies $copies"

# Read each level's parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
}

# Read the constraints on the built tree
# The port budgets count from the mean clock arrival at the top's own registers, as in the top's
# sign-off. The clock inputs inside each copy are cut while the constraints are read, so that
# the partitions' registers stay out of that mean.
set ::clock_tree_built 1
set partition_clocks [get_pins -of_objects [get_nets [lmap copy $copies {string cat $copy/clk_core}]] -filter "direction == input"]
puts "flat: partition clock inputs [lmap pin $partition_clocks {get_full_name $pin}]"
set_disable_timing $partition_clocks
read_sdc $::env(FLAT_SDC)
unset_disable_timing $partition_clocks
set_propagated_clock [all_clocks]

# Check that every driven net has parasitics
# Each file is read once. In sta a second read of the partition's file with -path doubled the
# load on the copies' drivers, and a second read of the top's file left the nets at the
# partition pins half annotated.
report_parasitic_annotation

# Report the worst paths of the whole design
set out $::env(FLAT_OUT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_paths.txt
set results [open $out/slack.txt w]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $results [format "all - %.1f %.1f" $setup $hold]
puts [format "flat: all paths, setup %.1f ps, hold %.1f ps" $setup $hold]

# Report each bus between the levels at the partition pins
# A bus with no timed path is written as none, which the summary fails.
file delete $out/bus_paths.txt
proc worst_through {pins side} {
  set worst none
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.1f $worst]
}
set buses {
  smp {smp_i[*] smp_q[*]}
  ctl {ctl[*]}
  cfg {cfg[*]}
  dec {dec[*]}
  rst_n {rst_n}
  mf {mf[*]}
  loop_cycles {loop_cycles[*]}
  scan_in {scan_in[*]}
  scan_out {scan_out[*]}
}
foreach {bus patterns} $buses {
  set pins {}
  foreach copy $copies {
    foreach pattern $patterns {
      lappend pins {*}[get_pins $copy/$pattern]
    }
  }
  set width [expr {[llength $pins] / [llength $copies]}]
  set setup [worst_through $pins max]
  set hold [worst_through $pins min]
  puts $results "$bus $width $setup $hold"
  puts "flat: $bus, $width bits a copy, setup $setup ps, hold $hold ps"
  report_checks -through $pins -path_delay min_max -format full_clock_expanded >> $out/bus_paths.txt
}
close $results
