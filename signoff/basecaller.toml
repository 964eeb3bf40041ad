include = "signoff/basecaller.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/basecaller/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/basecaller/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/basecaller/base/6_final.gds"

# ports that the locked budgets leave out: the clocks, the resets and the test
# controls in func, and every port in shift, where the tester takes 40% of the
# 50 ns period on each side as the register port does in func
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
