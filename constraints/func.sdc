# clocks
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# well-signal stream
set s_axis_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 4.875 $s_axis_inputs
set_input_delay {*}$core_outside -min 0.0 $s_axis_inputs
set_output_delay {*}$core_outside -max 4.875 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# call stream
set m_axis_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 3.375 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 3.375 $m_axis_outputs
set_output_delay {*}$core_outside -min 0.0 $m_axis_outputs

# register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 8.0 $reg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $reg_inputs
set_output_delay {*}$cfg_outside -max 8.0 $reg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $reg_outputs

# scan ports, south edge
# scan_en holds the chains off in this mode, but the stitched ports still reach
# flops, so they take the register port's 40% share of their chain's clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# resets

# core_rst_n is asserted asynchronously and released through reset_sync on both
# clocks, so it has no clocked check. its release is bounded to one core_clk period
set_max_delay 7.5 -ignore_clock_latency -from [get_ports core_rst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n reaches only the cfg_clk synchronizer, so its bound is one cfg_clk period
set_max_delay 20.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports cfg_rst_n]

# crossings

# the register-port holds are stable while the request level passes its two-flop
# synchronizer, so a bound of one core_clk period covers them and the level itself
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# the capturing side samples only after the synchronized level, so no hold check applies
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# the read data and error holds are stable while the acknowledge level is synchronized
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# the capturing side samples only after the synchronized level, so no hold check applies
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# the acknowledge tag changes one core_clk cycle after the acknowledge falls, and the pair
# must reach its synchronizers in that order, so the acknowledge is bound to half a period
set_max_delay 3.75 -ignore_clock_latency -to [get_pins reg_port_cfg.acknowledge_stage.first_stage*/D]
