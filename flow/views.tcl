# Hand-off views of the signed-off block, one step a session
#
# VIEWS_STEP picks the step:
#   extract  one level's parasitics, written once for each corner
#   lef      the top's abstract, with the routing layers' obstructions only
#   lib      the top's timing view at one corner, on the partitions' views of that corner
#   time     the top's timing with one SDC, at one mode and corner, for the SDC check

set platform $::env(PLATFORM_DIR)
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)
set corners {ss tt ff}

# Read the technology, the cells and any further LEFs, such as the partition's abstract
proc read_lefs {lefs} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  foreach lef $lefs {
    read_lef $lef
  }
}

# Read one corner's libraries, and the views given for that corner
# One corner a session: with several corners loaded, a written model gets the slow delays.
proc read_corner {corner views} {
  global platform
  set library [dict get {ss SS tt TT ff FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library}_nldm_${version}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${library}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  foreach view $views {
    read_liberty $view
  }
}

# Extract one level's routed layout
# The technology LEF gives the cut layers no resistance, so they take the platform's via values
# (ohms a cut) before extraction, as sign-off and the flat timing do. The platform's rules hold
# one process corner, so the slow, typical and fast files carry the same wires; each corner still
# gets its own file, so that a later rule set with more corners changes no name.
if {$step eq "extract"} {
  set level $::env(LEVEL)
  read_lefs $::env(VIEWS_LEFS)
  read_def $::env(VIEWS_DEF)
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set first $out/${level}_[lindex $corners 0].spef
  write_spef $first.new
  file rename -force $first.new $first
  foreach corner [lrange $corners 1 end] {
    file copy -force $first $out/${level}_$corner.spef.new
    file rename -force $out/${level}_$corner.spef.new $out/${level}_$corner.spef
  }
  puts "views: wrote the parasitics of $level for [join $corners {, }]"
  exit
}

# Read the routed top at one corner: the partitions by their views of that corner, the top's wires
# by its parasitics of that corner
proc read_top {corner} {
  read_lefs [list $::env(PARTITION_LEF)]
  read_corner $corner [list $::env(PARTITION_VIEWS)/antenna_$corner.lib]
  read_verilog $::env(TOP_NETLIST)
  link_design demap
  read_spef $::env(VIEWS_DIR)/demap_$corner.spef
}

# Time the top with one SDC, at one mode and corner
# The SDC is read on the built tree with clocks propagated, as in the top's sign-off. The report
# lists, for setup and hold, the worst slack and the number of endpoints of each path group and of
# each port group, and the number of the design's endpoints.
if {$step eq "time"} {
  set corner $::env(CORNER)
  read_top $corner
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  set report [open $::env(VIEWS_REPORT) w]
  puts $report "sdc $::env(VIEWS_SDC)"

  # The register that the port budgets count from, where the SDC names one by the sign-off helper,
  # with its clock arrival: the late one for -max delays, the early one for -min
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      set pin $::clock_arrival::chosen($key)
      lassign [split $key ,] clock name
      puts $report [format "reference %s %s %.4f %.4f" $clock $name \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }

  # The worst slack and endpoints of each path group, and the endpoints with a check in any
  # The timer's own list of endpoints is no figure: it is built at the first timing update, and so
  # depends on where an SDC first asks for timing.
  set endpoints [sta::endpoints]
  set constrained {}
  foreach group [lsort [sta::path_group_names]] {
    foreach side {max min} name {setup hold} {
      set worst ""
      set count 0
      foreach pin $endpoints {
        set slack [sta::endpoint_slack $pin $group $side]
        if {abs($slack) > 1e9} continue
        incr count
        dict set constrained $pin 1
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set worst [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
      puts $report "group [string map {{ } _} $group] $name $worst $count"
    }
  }
  puts $report "endpoints constrained [dict size $constrained]"

  # The worst slack of each port group, and how many endpoints its paths reach
  set inputs {
    sample {smp_i0[*] smp_q0[*] smp_i1[*] smp_q1[*] smp_i2[*] smp_q2[*] smp_i3[*] smp_q3[*] smp_tag[*] smp_valid}
    llr_ready {llr_ready}
    reg_inputs {reg_req reg_we reg_addr[*] reg_wdata[*]}
    core_scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    reg_scan_input {scan_in[8]}
    rst_core_n {rst_core_n}
    rst_reg_n {rst_reg_n}
  }
  set outputs {
    llr_outputs {llr_data[*] llr_tag[*] llr_valid}
    reg_outputs {reg_rdata[*] reg_ack}
    core_scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    reg_scan_output {scan_out[8]}
  }
  set named {}
  foreach {group patterns} [concat $inputs $outputs] {
    foreach port [get_ports $patterns] {
      dict set named [get_full_name $port] 1
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set named [get_full_name $source] 1
    }
  }
  set others {}
  foreach port [all_inputs] {
    if {![dict exists $named [get_full_name $port]]} {
      lappend others [get_full_name $port]
    }
  }
  lappend inputs other_inputs $others
  set others {}
  foreach port [all_outputs] {
    if {![dict exists $named [get_full_name $port]]} {
      lappend others [get_full_name $port]
    }
  }
  lappend outputs other_outputs $others
  foreach {kind groups} [list from $inputs to $outputs] {
    foreach {group patterns} $groups {
      foreach side {max min} name {setup hold} {
        set worst ""
        set ends {}
        if {[llength $patterns]} {
          foreach path [find_timing_paths -$kind [get_ports $patterns] -path_delay $side \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set slack [get_property $path slack]
            dict set ends [get_full_name [get_property $path endpoint]] 1
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
          }
        }
        set worst [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
        puts $report "ports $group $name $worst [dict size $ends]"
      }
    }
  }
  close $report
  puts "views: timed [file tail $::env(VIEWS_SDC)] at $corner"
  exit
}

# The top's timing view at one corner
# The constraints are the project's, read on the built tree without the port drivers, because
# write_timing_model counts a driving cell's delay into every arc and the integration times its
# own drivers.
if {$step eq "lib"} {
  set corner $::env(CORNER)
  read_top $corner
  file mkdir $out/work
  set sdc $out/work/timing_model_$corner.sdc
  set input [open $::env(VIEWS_SDC)]
  set output [open $sdc w]
  foreach line [split [read $input] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  report_parasitic_annotation
  puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr {min([worst_slack -max], 0)}] [expr {min([worst_slack -min], 0)}]]
  write_timing_model -library_name demap_$corner -cell_name demap $out/demap_$corner.lib
  puts "views: wrote demap_$corner.lib"
  exit
}

# The top's abstract
# The obstructions keep the routing layers only. The writer also blocks the cut, implant and well
# layers, which a level above has no use for.
if {$step eq "lef"} {
  read_lefs [list $::env(PARTITION_LEF)]
  read_def $::env(VIEWS_DEF)
  set routing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set routing [$layer getName] 1
    }
  }
  file mkdir $out/work
  write_abstract_lef -bloat_occupied_layers $out/work/full.lef
  set input [open $out/work/full.lef]
  set output [open $out/demap.lef w]
  set keep 1
  foreach line [split [string trimright [read $input] "\n"] "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set keep [dict exists $routing $layer]
    } elseif {![regexp {^\s*RECT } $line]} {
      set keep 1
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $out/work/full.lef
  puts "views: wrote demap.lef, obstructions on [join [dict keys $routing] {, }]"
  exit
}

error "views: unknown step $step"
