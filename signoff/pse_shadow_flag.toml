# Release 1.1: ECO 1 (every shadowed pixel flagged) on release 1.0's routed block.
# The design, the bench and the synthesized netlist come from the patched copy
# of the sources that make builds in build/eco/src; the layout is release
# 1.0's with the ECO's cells added by its own stage.
include = "signoff/pse.limits.toml"
name = "pse_shadow_flag"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/pse/6_final.def"
gds = "build/eco/pse/6_final.gds"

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
workload = "+test=workload +cases=build/eco/src/tests/cases"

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

# Release 1.0's routed block is the start. The ECO adds four flag registers,
# which join the loop gate's tree, with the gates of their input cone (named
# eco1_*, which change no start cell and no tree), and removes the gate that
# formed the old flag from the case; nothing else may move or leave the tree.
[frozen]
start = "build/pse/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_loop.u_classify.c1_flag_q$_DFF_PP0_", "u_loop.u_classify.c2_flag_q$_DFF_PP0_", "u_loop.u_classify.c3_flag_q$_DFF_PP0_", "u_loop.u_classify.c4_flag_q$_DFF_PP0_", "_68129_"]
reason = "ECO 1 adds the four registers of the widened shadow flag with the gates that form it from the existing low and dark nets, and removes the OR gate that formed the old flag from the case"

# bounds set from the patch between release 1.0's netlist and the patched
# synthesis, before the first ECO run: 4 registers and 4 gates, one clock
# buffer that the plan allows, and one repair buffer for each new register's
# input path
[[goal]]
figure = "cells_added"
max = 13

# the one gate that formed the old flag
[[goal]]
figure = "cells_removed"
max = 1

# 32 nets whose pins the patch changes at most (8 new nets, 17 existing nets
# given a load: 5 logic, 4 clock leaves, 4 resets, 4 scan enables; 4 chain
# nets taken over; the removed gate's 3 nets), and as many neighbours again
# that the router may move
[[goal]]
figure = "nets_rerouted"
max = 64
