include = ["signoff/pse_140.limits.toml", "signoff/pse_block.toml"]
# core_clk at 7.14 ns, so that every bench, gate simulation and power run of
# this grade applies the faster clock
design = "design_140.json"

# the 140 MHz grade: the same functional constraints with the core period at 7.14 ns
[[mode]]
name = "func"
sdc = ["constraints/pse_func.sdc"]
vars = { core_clk_period_ns = "7.14" }

[[mode]]
name = "shift"
sdc = ["constraints/pse_shift.sdc"]

# the power goal of the 117.5 MHz grade at the same energy per pixel:
# 85.0 mW x 140 / 117.5
[[goal]]
figure = "power_mw"
max = 101.3

# release 1.6: the cell area of its layout, 1,049,763 um2 with the spare
# groups, and 1% for the repairs of a later layout
[[goal]]
figure = "cell_area_um2"
max = 1060000

# each read of a 512x64 SRAM keeps at least 0.05 ns at slow, and every other
# path has more, so the worst setup slack stands for the reads
[[goal]]
figure = "setup_slack_ns"
min = 0.05
