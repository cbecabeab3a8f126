# Demapper block constraints of the 1.2 GHz grade for integration: func mode, SS corner
#
# Written by tests/check_block_sdc.py --write, which checks that this file times the routed top as
# constraints/demap_1g2.sdc does (routed top demap.v, parasitics demap_ss.spef). Times in ps, as in the Liberty views.
#
# The port delays are plain numbers, with no helper file. Each is a budget of constraints/demap_1g2.sdc,
# which counts from the mean register clock arrival, plus (inputs) or less (outputs) the clock
# arrival at the register nearest that mean at this corner: the late arrival for -max and the early
# one for -min. Time the block with its clocks propagated.
#   clk_core: u_llr.high_3[123]$_DFF_P_/CLK, late 407.8636, early 352.9955
#   clk_reg: u_config_crossing.held[53]$_DFFE_PP_/CLK, late 182.2261, early 156.0764

# Clocks
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Scan enable
# scan_en selects the mode: 0 for functional and capture timing, 1 for shift.
set_case_analysis 0 [get_ports scan_en]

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

# Port delays
# Sample interface
set_input_delay -clock clk_core -max 787.8636 [get_ports {smp_i0[*] smp_q0[*] smp_i1[*] smp_q1[*] smp_i2[*] smp_q2[*] smp_i3[*] smp_q3[*] smp_tag[*] smp_valid}]
set_input_delay -clock clk_core -min 352.9955 [get_ports {smp_i0[*] smp_q0[*] smp_i1[*] smp_q1[*] smp_i2[*] smp_q2[*] smp_i3[*] smp_q3[*] smp_tag[*] smp_valid}]
# LLR interface
set_output_delay -clock clk_core -max 67.1364 [get_ports {llr_data[*] llr_tag[*] llr_valid}]
set_output_delay -clock clk_core -min -352.9955 [get_ports {llr_data[*] llr_tag[*] llr_valid}]
set_input_delay -clock clk_core -max 882.8636 [get_ports {llr_ready}]
set_input_delay -clock clk_core -min 352.9955 [get_ports {llr_ready}]
# Register interface
set_input_delay -clock clk_reg -max 2432.2261 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay -clock clk_reg -min 156.0764 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay -clock clk_reg -max 2067.7739 [get_ports {reg_rdata[*] reg_ack}]
set_output_delay -clock clk_reg -min -156.0764 [get_ports {reg_rdata[*] reg_ack}]
# Scan ports, half a period each way
set_input_delay -clock clk_core -max 823.8636 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -clock clk_core -min 352.9955 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay -clock clk_core -max 8.1364 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock clk_core -min -352.9955 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock clk_reg -max 2682.2261 [get_ports {scan_in[8]}]
set_input_delay -clock clk_reg -min 156.0764 [get_ports {scan_in[8]}]
set_output_delay -clock clk_reg -max 2317.7739 [get_ports {scan_out[8]}]
set_output_delay -clock clk_reg -min -156.0764 [get_ports {scan_out[8]}]

# Asynchronous resets
# Each reset pin feeds its own domain's synchronizer. Bound the path to one period of that
# clock, and waive hold because the synchronizer takes any arrival.
set_max_delay -ignore_clock_latency 833 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Register file crossings
# Configuration and status cross by a request and acknowledge handshake whose data is held
# until acknowledged. Bound each crossing to one clk_core period, and waive hold between the
# asynchronous clocks.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
