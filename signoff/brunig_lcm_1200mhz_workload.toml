# Brunig-LCM sign-off of the sustained workload's power, 1.2 GHz speed grade
# make power-compare runs it with --only bench,placement,power,goals. The main configuration takes
# its power from the virus, which the IR drop needs.
include = ["signoff/brunig_lcm_1200mhz.limits.toml", "signoff/brunig_lcm.sources.toml", "signoff/brunig_lcm.common.toml",
           "signoff/brunig_lcm.layout.toml"]
name = "brunig_lcm_1200mhz-workload"
design = "design_1200mhz.json"

[vars]
power_run = "test=workload"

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

# Standard-cell power of the workload, recorded
[[goal]]
figure = "workload_cell_power_mw"
value = "power_mw - macro_power_mw"
