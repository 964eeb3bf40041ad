# clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the chains shift
set_case_analysis 1 [get_ports scan_en]
# the reset synchronizers are bypassed, so the resets act from their pins
set_case_analysis 1 [get_ports test_mode]
# the tester holds core_rst_n inactive during shift, or it would clear the chains
set_case_analysis 1 [get_ports core_rst_n]
# the tester holds cfg_rst_n inactive during shift, or it would clear the chains
set_case_analysis 1 [get_ports cfg_rst_n]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# scan chains, 0 to 6 on core_clk and 7 on cfg_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 20.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 20.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# functional ports, at the tester's share of the shift period
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 20.0 $reg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $reg_inputs
set_output_delay {*}$cfg_outside -max 20.0 $reg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $reg_outputs

# crossings

# no chain crosses between the clocks, which come from separate tester pins, but
# the functional crossings stay in the netlist and keep their functional bound
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# the crossing holds are sampled only after a synchronized level, so no hold check applies
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# as above, from core_clk to cfg_clk
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# as above, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
