include = "signoff/pse.limits.toml"
design = "design.json"

[files]
synth = "build/pse/1_synth.v"
def = "build/pse/6_final.def"
gds = "build/pse/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[power]
workload = "test=workload"
