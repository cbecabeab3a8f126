# Top-level pin placement

source $::env(FLOW_DIR)/top_load.tcl

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Find the span of a partition's sample pins on the die
proc sample_span {name} {
  set xs {}
  foreach iterm [[$::block findInst $name] getITerms] {
    if {[regexp {^smp_[iq]\[} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    }
  }
  set xs [lsort -real $xs]
  return [list [lindex $xs 0] [lindex $xs end]]
}

# Put each north chain's pins right under its partition's sample pins
# Chains 1 and 3 then run straight north on M7 over the south partitions. Chains 0 and 2 take
# the places just west of them, because the pin order is fixed, and jog east in the south strip.
set pitch 0.48
set count 64
set chain1 [lindex [sample_span u_ant1] 0]
set chain3 [lindex [sample_span u_ant3] 0]
set chain0 [expr {$chain1 - $count * $pitch}]
set chain2 [expr {$chain3 - $count * $pitch}]

# A top that replaces the block in place (TOP_PINS_KEPT) takes each chain's first pin from the
# committed pin file instead, since its partitions' pins need not stand where the block's did.
if {[info exists ::env(TOP_PINS_KEPT)] && $::env(TOP_PINS_KEPT) ne ""} {
  set starts {}
  foreach line [split [exec cat $::env(TOP_PIN_FILE)] \n] {
    if {[regexp {^(smp_i[0-3])\[0\] south M5 ([0-9.]+) } $line -> bus x]} {
      dict set starts $bus $x
    }
  }
  foreach bus {smp_i0 smp_i1 smp_i2 smp_i3} chain {chain0 chain1 chain2 chain3} {
    if {![dict exists $starts $bus]} {
      error "no first pin of $bus in $::env(TOP_PIN_FILE)"
    }
    set $chain [dict get $starts $bus]
  }
}

# Centre the west pins on the channel between the west partitions
set south_top [expr {[[[$block findInst u_ant0] getBBox] yMax] / double($dbu)}]
set north_bottom [expr {[[[$block findInst u_ant1] getBBox] yMin] / double($dbu)}]
set west_center [expr {($south_top + $north_bottom) / 2.0}]

exec $::env(PYTHON) $::env(FLOW_DIR)/pins.py synth.v --level $level --die $width $height \
  --pitch $pitch --start smp_i0=$chain0 --start smp_i1=$chain1 --start smp_i2=$chain2 --start smp_i3=$chain3 \
  --edge-pitch west=0.096 --edge-center west=$west_center \
  --output pins_placed.tcl --list pins.txt >@ stdout

# Hold the pins to the committed pin file
# The neighbours' floorplans are frozen, so a pin that moves must be a deliberate change of that file.
set committed $::env(TOP_PIN_FILE)
if {![file exists $committed] || [exec cat $committed] ne [exec cat pins.txt]} {
  error "pins.txt differs from $committed: compare them, and copy it over if the move is intended"
}
puts "report: pins match [file tail $committed]"

source pins_placed.tcl

save_stage
