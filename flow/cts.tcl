# Clock tree and timing repair

source $::env(FLOW_DIR)/backend.tcl

set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# Put the SRAMs on their gates' clock nets for the tree builder
# Each SRAM is clocked through a gate of its own, which the tree builder would clock like a
# register, a gate's delay ahead of the SRAM. As sinks themselves, the SRAMs get the registers'
# arrival, and their gates go back in after.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set clock_pin [$inst findITerm clk]
  set gate [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]: its clock pin has no clock gate"
  }
  set root [[$gate findITerm CLK] getNet]
  [$gate findITerm CLK] disconnect
  $clock_pin disconnect
  $clock_pin connect $root
  dict set srams $inst $gate
}
puts "report: [dict size $srams] SRAMs clocked past their gates for the tree builder"

# Build the tree over the registers and the SRAMs
# CTS_BUFFERS, where set, is the builder's buffer list.
set buffers {}
if {$::env(CTS_BUFFERS) ne ""} {
  set buffers [list -buf_list $::env(CTS_BUFFERS)]
}
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -no_gate_clones {*}$buffers
set_propagated_clock [all_clocks]

# Put the gates back between the tree and the SRAMs
# A leaf buffer that drives only its SRAM gives its place and input to the gate, so that the SRAM
# stays as many stages from the root as the builder made it. The RTL's ICGx1 took 170 ps to drive
# the SRAM's clock pin at the slow corner, so each gate becomes an ICGx8DC in SLVT.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
dict for {sram gate} $srams {
  set clock_pin [$sram findITerm clk]
  set leaf_net [$clock_pin getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  $clock_pin disconnect
  $clock_pin connect [[$gate findITerm GCLK] getNet]
  if {[llength [$leaf_net getITerms]] == 1 && [regexp {^BUF} [[$leaf getMaster] getName]]} {
    set input [[$leaf findITerm A] getNet]
    lassign [$leaf getLocation] x y
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
    [$gate findITerm CLK] connect $input
    set how "in place of its leaf buffer"
  } else {
    [$gate findITerm CLK] connect $leaf_net
    lassign [$clock_pin getAvgXY] found x y
    set how "below [$leaf getName]"
  }
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate swapMaster $gate_master
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "report: [$gate getName] clocks [$sram getName] $how"
}
detailed_placement

# Report the tree at both corners
estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1 -include_internal_latency
}
report_corners tree

# Compare the SRAM clock pins with the registers at the slow corner
set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
set sram_arrivals [lmap pin $sram_pins {get_property $pin arrival_max_rise}]
puts [format "report: SRAM clock %.1f to %.1f ps, registers' mean %.1f ps" \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] \
  [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]]

# Buffer the inputs that reach logic or more than one cell
# Every switching port needs a buffer of its own. An input into a single register or buffer has one.
# The sample bits that the one-lane datapath does not read have no load.
set port_loads {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || $name in {clk_core scan_en}} continue
  set loads [[$port getNet] getITerms]
  if {[llength $loads] == 0} continue
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] > 1 || ![regexp {^(BUF|SDFH)} [$master getName]]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $name -buffer_name port_buffer -net_name port_net
    puts "report: buffered input $name"
  } else {
    lappend port_loads [[lindex $loads 0] getInst]
  }
}

# Keep the port buffers through repair
# Setup repair rebuffered rst_n at the port and remapped a gate onto it, so the buffers and the
# single loads found on the ports are kept as they are.
set_dont_touch [get_cells port_buffer*]
foreach load $port_loads {
  $load setDoNotTouch true
}

# Repair timing with the port budgets on the built tree
read_constraints 1
estimate_parasitics -placement
report_corners budgets
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# Report the repaired tree and timing
estimate_parasitics -placement
read_constraints 1
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > cts_hold.txt
foreach corner {ss ff} {
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_corners repaired
report_design_area

save_stage
