# Demapper top-level constraints of the 1.2 GHz grade

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "shift"} {
  set core_period 10000
  set reg_period 10000
} else {
  set core_period 833
  set reg_period 5000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
if {$mode eq "shift"} {
  set_clock_uncertainty -setup 30 [get_clocks clk_reg]
} else {
  set_clock_uncertainty -setup 150 [get_clocks clk_reg]
}
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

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
set reg [at_mean_arrival clk_reg]

set sample_ports [get_ports {smp_i0[*] smp_q0[*] smp_i1[*] smp_q1[*] smp_i2[*] smp_q2[*] smp_i3[*] smp_q3[*] smp_tag[*] smp_valid}]
set llr_outputs [get_ports {llr_data[*] llr_tag[*] llr_valid}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

if {$mode eq "shift"} {
  set_input_delay {*}$core -max 3000 [concat $sample_ports [get_ports llr_ready] $core_scan_inputs]
  set_input_delay {*}$core -min 0 [concat $sample_ports [get_ports llr_ready] $core_scan_inputs]
  set_output_delay {*}$core -max 3000 [concat $llr_outputs $core_scan_outputs]
  set_output_delay {*}$core -min 0 [concat $llr_outputs $core_scan_outputs]
  set_input_delay {*}$reg -max 3000 [concat $reg_inputs [get_ports {scan_in[8]}]]
  set_input_delay {*}$reg -min 0 [concat $reg_inputs [get_ports {scan_in[8]}]]
  set_output_delay {*}$reg -max 3000 [concat $reg_outputs [get_ports {scan_out[8]}]]
  set_output_delay {*}$reg -min 0 [concat $reg_outputs [get_ports {scan_out[8]}]]
} else {
  # Sample interface, in ns as the specification gives it at every clock
  set_input_delay {*}$core -max 380 $sample_ports
  set_input_delay {*}$core -min 0 $sample_ports

  # LLR interface
  set_output_delay {*}$core -max 475 $llr_outputs
  set_output_delay {*}$core -min 0 $llr_outputs
  set_input_delay {*}$core -max 475 [get_ports llr_ready]
  set_input_delay {*}$core -min 0 [get_ports llr_ready]

  # Register interface
  set_input_delay {*}$reg -max 2250 $reg_inputs
  set_input_delay {*}$reg -min 0 $reg_inputs
  set_output_delay {*}$reg -max 2250 $reg_outputs
  set_output_delay {*}$reg -min 0 $reg_outputs

  # Scan ports, half a period each way
  set_input_delay {*}$core -max 416 $core_scan_inputs
  set_input_delay {*}$core -min 0 $core_scan_inputs
  set_output_delay {*}$core -max 416 $core_scan_outputs
  set_output_delay {*}$core -min 0 $core_scan_outputs
  set_input_delay {*}$reg -max 2500 [get_ports {scan_in[8]}]
  set_input_delay {*}$reg -min 0 [get_ports {scan_in[8]}]
  set_output_delay {*}$reg -max 2500 [get_ports {scan_out[8]}]
  set_output_delay {*}$reg -min 0 [get_ports {scan_out[8]}]
}

# Asynchronous resets
# Each reset pin feeds its own domain's synchronizer. Bound the path to one period of that
# clock, and waive hold because the synchronizer takes any arrival.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Register file crossings
# Configuration and status cross by a request and acknowledge handshake whose data is held
# until acknowledged. Bound each crossing to one clk_core period, so that the data settles
# before the synchronized request, and waive hold between the asynchronous clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
