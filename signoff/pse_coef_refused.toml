include = ["signoff/pse.limits.toml", "signoff/pse_coef_refused_block.toml"]
# the patched RTL and bench of ECO 2, in the copy of the sources under build/
design = "build/eco/src/design.json"

[[mode]]
name = "func"
sdc = ["constraints/pse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_shift.sdc"]

# release 1.6's goals, kept by the metal-only change
[[goal]]
figure = "power_mw"
max = 85.0

[[goal]]
figure = "cell_area_um2"
max = 1060000

[[goal]]
figure = "setup_slack_ns"
min = 1.0
