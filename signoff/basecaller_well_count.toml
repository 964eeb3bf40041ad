include = ["signoff/basecaller.limits.toml", "signoff/power_sources.toml"]
design = "eco/well_count/design.json"

# release 1.2: the engineering change on the routed database of release 1.1
[files]
synth = "build/flow/results/ihp-sg13g2/basecaller/well_count_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/basecaller/well_count/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/basecaller/well_count/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/basecaller/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ports that the locked budgets leave out: the scan ports in func, where the
# stitched chains reach flops held off by scan_en (40% of the chain's clock, as the
# register port takes of cfg_clk: chain 7 is on cfg_clk, the others on core_clk),
# the clocks, resets and test controls in func, and every port in shift, where the
# tester takes 40% of the 50 ns period on each side
[[timing.port]]
name = "scan_*7]"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# the power goals of release 1.1, at the workload run and the typical corner, and the
# size of the change against its plan (the specification, Engineering change of release
# 1.2) with half as much again
[[goal]]
figure = "power_mw"
max = 30.0

[[goal]]
figure = "clock_power_mw"
max = 10.0

[[goal]]
figure = "cells_added"
max = 315

[[goal]]
figure = "nets_rerouted"
max = 450

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and shift only with scan_en high; functional mode holds it low"

[[crossing]]
scheme = "synchroniser"
from = ["reg_port_cfg.request", "reg_port_core.acknowledge"]
reason = "request and acknowledge levels of the four-phase register handshake, each through a bit_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["core_reset.first_stage", "core_reset.second_stage", "core_reset_cfg.first_stage", "core_reset_cfg.second_stage"]
reason = "the core reset pin, released through reset_sync on core_clk and on cfg_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["cfg_reset.first_stage", "cfg_reset.second_stage"]
reason = "the register-port reset pin, released through reset_sync on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["reg_port_cfg.hold_address", "reg_port_cfg.hold_write", "reg_port_cfg.hold_write_data"]
to = ["reg_port_core.access_address", "reg_port_core.access_write", "reg_port_core.access_write_data"]
reason = "request fields held stable while the request level travels; the core registers them when its synchronized request first rises"

[[crossing]]
scheme = "qualified"
from = ["reg_port_core.hold_read_data", "reg_port_core.hold_error"]
to = ["reg_port_cfg.reg_rdata", "reg_port_cfg.reg_err"]
reason = "read data and error held while the acknowledge level is high; the cfg side takes them when its synchronized acknowledge first rises"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[9]", "m_axis_tdata[10]", "m_axis_tdata[11]", "m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]", "m_axis_tdata[25]", "m_axis_tdata[26]", "m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "bits 15:9 and 31:25 of a call beat are zero by the interface specification"
