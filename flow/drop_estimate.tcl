# Static drop estimate of a placed top

# Read the database and the kit's sheet resistances
# The platform gives M8 and M9 no resistance, so every layer and cut gets the kit's value, as
# the sign-off analysis uses it. ZERO_LAYERS lists layers whose resistance is set near zero, to
# find what each layer adds to the worst drop.
set_thread_count $::env(THREADS)
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set zero_layers [expr {[info exists ::env(ZERO_LAYERS)] ? $::env(ZERO_LAYERS) : {}}]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
                       V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  if {$layer in $zero_layers} {
    set ohms 1e-6
  }
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Set each instance's power from a sign-off power report, and the partitions' from their own run
# Cells that the clock tree and repair add later are missing from a placed database.
set powers [open $::env(POWER)]
gets $powers
set count 0
while {[gets $powers line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  if {$total > 0 && [$block findInst $name] ne "NULL"} {
    set_pdnsim_inst_power -inst $name -power $total
    incr count
  }
}
close $powers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "antenna"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(PARTITION_MW) / 1000.0}]
    incr count
  }
}
puts "report: power set on $count instances"

# Feed the net at its bumps
set net [$block findNet $::env(NET)]
set port [odb::dbBTerm_create $net $::env(NET)]
$port setIoType INOUT
$port setSigType [$net getSigType]
set bumps [open $::env(BUMPS)]
set count 0
while {[gets $bumps line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line bump_net layer x y
  if {$bump_net ne $::env(NET)} continue
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {round(($x - 0.8) * $dbu)}] [expr {round(($y - 0.8) * $dbu)}] \
    [expr {round(($x + 0.8) * $dbu)}] [expr {round(($y + 0.8) * $dbu)}]
  $pin setPlacementStatus FIRM
  incr count
}
close $bumps
puts "report: $count bumps feed $::env(NET)"

# Solve
analyze_power_grid -net $::env(NET) -voltage_file $::env(NET).voltage.csv
