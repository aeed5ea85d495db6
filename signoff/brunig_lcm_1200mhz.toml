# Brunig-LCM sign-off configuration, 1.2 GHz speed grade
include = ["signoff/brunig_lcm_1200mhz.limits.toml", "signoff/brunig_lcm.sources.toml", "signoff/brunig_lcm.common.toml",
           "signoff/brunig_lcm.layout.toml"]
design = "design_1200mhz.json"

# Bench run whose activity gives power; -D power_run=test=workload selects another
[vars]
power_run = "test=virus"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/synth/brunig_lcm.v"
def = "build/flow/11_final.def"
gds = "build/flow/11_final.gds"

# Committed hand-off views, built again from the routed database by make views
[[rebuilt]]
committed = "views/brunig_lcm.lef"
built = "build/views/brunig_lcm.lef"

[[rebuilt]]
committed = "views/brunig_lcm.pins.csv"
built = "build/views/brunig_lcm.pins.csv"

# Margins: setup at SS and hold at FF in both modes at least 10 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# Standard-cell power of the virus, recorded; make power-compare holds it above the workload's
[[goal]]
figure = "virus_cell_power_mw"
value = "power_mw - macro_power_mw"
