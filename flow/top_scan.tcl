# Top-level scan flop swap

source $::env(FLOW_DIR)/top_load.tcl

set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Swap each flop for its scan twin
# The scan flop's pins differ from the plain flop's, so each is replaced under its own name.
# SI takes the flop's own D net until the chains are stitched after placement, so that no
# scan input floats and the function stays the same in either mode.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_${vt}]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  dict set nets SE $scan_enable
  dict set nets SI [dict get $nets D]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "report: $swapped flops swapped for scan flops"

# Count flops left without a scan twin
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "report: $plain flops without scan"

save_stage
