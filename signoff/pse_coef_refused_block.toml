# ECO 2 on release 1.6's routed block: the changed layout, the synthesized
# patched RTL for equivalence, and the frozen start. The rest repeats the
# common part of release 1.6 (pse_block.toml), since an included file can't
# override another's files.

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/pse/6_final.def"
gds = "build/eco/pse/6_final.gds"

# a metal-only change: cells, clock tree, pins and outline as in release 1.6.
# The frozen layers are those that must not change, every one above Metal3,
# so that wires and vias change on Metal1 to Metal3 alone.
[frozen]
start = "build/pse/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the flow uses the installed kit's own LEF views, whose TopMetal1 rules are stricter than the default platform's
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[power]
# the copy's bench runs name their case folder
workload = "test=workload,cases=cases"

# crossings between core_clk and reg_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.u_core_side.answer_toggle", "u_config_sync.u_reg_side.request_toggle"]
stages = 3
reason = "toggle handshake; each toggle passes three stages, one more than the other domain's reset copy"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage", "u_core_reset_seen.stage"]
modes = ["func"]
reason = "the core reset pin, released through its own synchronizer and seen by the register side through another"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage", "u_reg_reset_seen.stage"]
modes = ["func"]
reason = "the register reset pin, released through its own synchronizer and seen by the core side through another"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.u_reg_side.snapshot_run", "u_config_sync.u_reg_side.snapshot_abort", "u_config_sync.u_reg_side.snapshot_coef_toggle", "u_config_sync.u_reg_side.snapshot_cfg", "u_regs.coef_cmd"]
reason = "snapshot held by the register side until answered, captured by the core when its synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.u_core_side.answer_idle", "u_config_sync.u_core_side.answer_errors", "u_config_sync.u_core_side.answer_coef_done", "u_config_sync.u_core_side.answer_coef_word"]
reason = "answer held by the core until the next request, captured by the register side when its synchronized answer toggle changes"

# The kit's extra DRC rules take over half an hour on this die and run on one
# core each; a release over 10,000 cells leaves them out too.
[decks]
extra_rules = false
