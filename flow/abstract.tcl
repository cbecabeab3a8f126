# Partition abstract

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
set library_corner [dict get {ss SS tt TT ff FF} $corner]

# Read the views of this corner alone
# With several corners loaded, every model would get the slow clock-to-output.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_${version}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db 10_finish.odb

# Read the constraints without the port drivers
# write_timing_model counts a driving cell's delay into every arc, and the top times its own drivers.
set input [open $::env(SDC)]
set output [open abstract/abstract.sdc w]
foreach line [split [read $input] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $output $line
  }
}
close $input
close $output
source $platform/setRC.tcl

# Time the extracted wires, with the port budgets on the built tree
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set clock_tree_built 1
read_sdc abstract/abstract.sdc
set wns [sta::worst_slack_cmd max]
puts [format "report: %s setup WNS %.1f ps" $corner [expr {min($wns, 0) * 1e12}]]

# Write the timing view
write_timing_model -library_name antenna_$corner -cell_name antenna abstract/antenna_$corner.lib
puts "report: wrote abstract/antenna_$corner.lib"

# Write the LEF once, from the slow corner's session
# The obstructions keep the routing layers only. The writer also blocks the implant layers,
# which the top has no use for.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers abstract/full.lef
  set input [open abstract/full.lef]
  set output [open abstract/antenna.lef w]
  set keep 1
  foreach line [split [string trimright [read $input] "\n"] "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set keep [regexp {^M[1-6]$} $layer]
    } elseif {![regexp {^\s*RECT } $line]} {
      set keep 1
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete abstract/full.lef
  puts "report: wrote abstract/antenna.lef"
}
