# Pin placement

source $::env(FLOW_DIR)/load.tcl

# Write the pin file from the level's pin order
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set south_end [expr {$width - 4.0}]
exec $::env(PYTHON) $::env(FLOW_DIR)/pins.py synth.v --level $level --die $width $height \
  --south-end $south_end --output pins_placed.tcl >@ stdout

source pins_placed.tcl

save_stage
