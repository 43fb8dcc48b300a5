include = ["signoff/pse_140.limits.toml", "signoff/pse_coef_refused_block.toml"]
# the patched RTL and bench of ECO 2, with core_clk at 7.14 ns
design = "build/eco/src/design_140.json"

[[mode]]
name = "func"
sdc = ["constraints/pse_func.sdc"]
vars = { core_clk_period_ns = "7.14" }

[[mode]]
name = "shift"
sdc = ["constraints/pse_shift.sdc"]

# release 1.6's goals of this grade, kept by the metal-only change
[[goal]]
figure = "power_mw"
max = 101.3

[[goal]]
figure = "cell_area_um2"
max = 1060000

[[goal]]
figure = "setup_slack_ns"
min = 0.05
