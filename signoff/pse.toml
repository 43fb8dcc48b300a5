include = ["signoff/pse.limits.toml", "signoff/pse_block.toml"]
design = "design.json"

# the 117.5 MHz grade: the functional constraints keep their own 8.51 ns period
[[mode]]
name = "func"
sdc = ["constraints/pse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_shift.sdc"]

# release 1.2: power and area recovery of the clock tree's leaves and the hold repair
[[goal]]
figure = "power_mw"
max = 85.0

# release 1.6: the cell area of its layout, 1,049,763 um2 with the spare
# groups, and 1% for the repairs of a later layout
[[goal]]
figure = "cell_area_um2"
max = 1060000

[[goal]]
figure = "setup_slack_ns"
min = 1.0
