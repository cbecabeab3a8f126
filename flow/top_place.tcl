# Top-level global placement and placed timing

source $::env(FLOW_DIR)/top_load.tcl

# Keep the LLR output station above its pins
# The station's registers drive llr_data and take llr_ready, whose budgets leave under half a
# period inside, and no buffer can stand over u_ant2 on the way from the channel. A region in the
# south strip, under the span of the LLR pins, holds them next to the pins instead.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {int(4.0 * $dbu)}]
set west [expr {[[[$block findBTerm {llr_data[0]}] getBBox] xMin] - $margin}]
set east [expr {[[[$block findBTerm llr_ready] getBBox] xMax] + $margin}]
set south [$core yMin]
set north [expr {[[[$block findInst u_ant2] getBBox] yMin] - int(2.0 * $dbu)}]
set region [odb::dbRegion_create $block llr_station]
odb::dbBox_create $region $west $south $east $north
set group [odb::dbGroup_create $region llr_station]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_station.*} [$inst getName]] || [string match {u_station_reset.*} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts [format "report: %d station registers kept in the south strip from %.1f to %.1f um" $members \
  [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]

# Place
# Signals may use M7, the top's own layer above the partitions. M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density 0.70

# Place the spare clusters before repair moves the logic around them
source $::env(FLOW_DIR)/spares.tcl
place_spare_clusters

# Put the sample station above its pins
# A top that registers the samples (the 1.2 GHz grade) moves each station register to the south
# strip right above the pin it takes, so that each chain's schedule starts at its pins and the wire
# to a north partition has the whole period. Legalization spreads them over the nearest rows. A
# region for them drove the column's global placement to -1159 ps.
set core_south [[$block getCoreArea] yMin]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {smp_station_*} [$inst getName]]} continue
  set net [[$inst findITerm D] getNet]
  for {set level 0} {$level < 2 && [llength [$net getBTerms]] == 0} {incr level} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set ports [$net getBTerms]
  if {[llength $ports] != 1} {
    error "[$inst getName] takes no sample pin through at most two inverters or buffers"
  }
  set pin_box [[lindex $ports 0] getBBox]
  set box [$inst getBBox]
  $inst setLocation [expr {round(([$pin_box xMin] + [$pin_box xMax] - [$box getDX]) / 2.0)}] $core_south
  incr moved
}
if {$moved} {
  puts "report: $moved sample station registers moved above their pins"
}

# Repair slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner
# The ready input of the LLR port reaches every station register within its 475 ps budget only
# through a sized buffer tree, which slew repair alone does not build.
repair_timing -setup
detailed_placement

# Repair setup again after legalization
# Legalizing into the crowded south strip moved the station's data gates far enough to turn
# 17 ps of slack on the core reset's path into -6.7 ps, so the legal placement is repaired once
# more and legalized again.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Report the slow corner with derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > place_hold.txt
report_tns -digits 1 > place_tns.txt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "report: setup WNS %.1f ps, TNS %.1f ps" [expr {min($wns, 0) * 1e12}] [expr {$tns * 1e12}]]
puts [format "report: hold worst slack %.1f ps" [expr {$hold * 1e12}]]
report_design_area

save_stage
