# Antenna partition constraints of the 1.2 GHz grade

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 833
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan enable
# scan_en selects the mode: 0 for functional and capture timing, 1 for shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set sample_ports [get_ports {smp_i[*] smp_q[*]}]
set bus_inputs [get_ports {rst_n ctl[*] cfg[*] dec[*]}]
set bus_outputs [get_ports {mf[*] loop_cycles[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
  set_input_delay {*}$core -max 3000 [concat $sample_ports $bus_inputs $scan_inputs]
  set_input_delay {*}$core -min 0 [concat $sample_ports $bus_inputs $scan_inputs]
  set_output_delay {*}$core -max 3000 [concat $bus_outputs $scan_outputs]
  set_output_delay {*}$core -min 0 [concat $bus_outputs $scan_outputs]
} else {
  # Samples come from the top's sample station, a port register next to the top's pins, as the
  # buses below do.
  set_input_delay {*}$core -max 500 $sample_ports
  set_input_delay {*}$core -min 0 $sample_ports

  # Control, configuration and decision buses have a port register at both ends: 60% of the period.
  set_input_delay {*}$core -max 500 $bus_inputs
  set_input_delay {*}$core -min 0 $bus_inputs

  # Matched filter and loop count leave from port registers.
  set_output_delay {*}$core -max 500 $bus_outputs
  set_output_delay {*}$core -min 0 $bus_outputs

  # Scan ports, half a period each way. The inputs also carry the top's wire from its west scan
  # pins around the south-west copy to these pins, 124 ps.
  set_input_delay {*}$core -max 540 $scan_inputs
  set_input_delay {*}$core -min 0 $scan_inputs
  set_output_delay {*}$core -max 416 $scan_outputs
  set_output_delay {*}$core -min 0 $scan_outputs
}
