# Brunig-LCM 8 KB derivative sign-off configuration, 1.2 GHz
include = ["signoff/brunig_lcm_8k.limits.toml", "signoff/brunig_lcm_8k.sources.toml", "signoff/brunig_lcm.common.toml",
           "signoff/brunig_lcm_8k.layout.toml"]
design = "design_8k.json"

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
synth = "build/flow_8k/synth/brunig_lcm_8k.v"
def = "build/flow_8k/11_final.def"
gds = "build/flow_8k/11_final.gds"

# Committed hand-off views, built again from the routed database by make views
[[rebuilt]]
committed = "views/brunig_lcm_8k.lef"
built = "build/views_8k/brunig_lcm_8k.lef"

[[rebuilt]]
committed = "views/brunig_lcm_8k.pins.csv"
built = "build/views_8k/brunig_lcm_8k.pins.csv"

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

# Outline fixed at the derivative's RTL freeze: 198.38 by 198.38 um bounding box less the 16 KB
# block's 106.75 by 106.75 um notch, standard cells and banks at 48% of the L. The figure is the
# bounding box's area.
[[goal]]
figure = "die_area_um2"
min = 39354
max = 39355
