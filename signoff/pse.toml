include = "signoff/pse.limits.toml"
design = "design.json"

[files]
synth = "build/pse/1_synth.v"
def = "build/pse/6_final.def"
gds = "build/pse/6_final.gds"

# the flow uses the installed kit's own LEF views, whose TopMetal1 rules are stricter than the default platform's
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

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
