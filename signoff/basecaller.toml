include = "signoff/basecaller.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/basecaller/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/basecaller/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/basecaller/base/6_final.gds"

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
