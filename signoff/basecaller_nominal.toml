# bench, coverage and mutants with tb/reg_master.sv replaced by the copy that
# scripts/nominal_period writes at the period of design.json. the locked register master
# takes 8.47 ns as the nominal core_clk period, so its registers run fails at 7.5 ns.
# this configuration does not stand for a release
include = ["signoff/basecaller.limits.toml"]
design = "build/function/design.json"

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

[[extra_bench]]
top = "traceback_queue_tb"
files = ["tb/axis_source.sv", "tb/axis_sink.sv", "build/function/tb/reg_master.sv", "tests/traceback_queue_tb.sv"]
plusargs = ["+resume_phase=0", "+resume_phase=8"]
