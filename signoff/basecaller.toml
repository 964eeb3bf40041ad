include = ["signoff/basecaller.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/basecaller/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/basecaller/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/basecaller/base/6_final.gds"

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
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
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

# the power goals of release 2.0, at the workload run and the typical corner: the
# energy per decision of release 1.1's goals (30.0 and 10.0 mW at 8.47 ns) at 7.5 ns
[[goal]]
figure = "power_mw"
max = 33.9

[[goal]]
figure = "clock_power_mw"
max = 11.3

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
scheme = "synchroniser"
from = ["reg_port_cfg.hold_tag", "reg_port_core.acknowledge_tag"]
to = ["reg_port_core.tag_stage.first_stage", "reg_port_cfg.acknowledge_tag_stage.first_stage"]
reason = "request tag and the tag returned with the acknowledge, each through a bit_sync; the returned tag changes only while the acknowledge is low"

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
from = ["reg_port_cfg.hold_address", "reg_port_cfg.hold_write", "reg_port_cfg.hold_write_data", "reg_port_cfg.hold_tag"]
to = ["reg_port_core.access_address", "reg_port_core.access_write", "reg_port_core.access_write_data", "reg_port_core.acknowledge_tag"]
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

# the wells of traceback_jobs with each group started at phases 0 and 8 of the slot
# schedule, so that each engine in turn holds three final jobs in its queue
[[extra_bench]]
top = "traceback_queue_tb"
files = ["tb/axis_source.sv", "tb/axis_sink.sv", "tb/reg_master.sv", "tests/traceback_queue_tb.sv"]
plusargs = ["+resume_phase=0", "+resume_phase=8"]
