# Brunig-LCM 8 KB derivative sign-off of the sustained workload's power
# make power-compare runs it with --only bench,placement,power,goals. The main configuration takes
# its power from the virus, which the IR drop needs.
include = ["signoff/brunig_lcm_8k.limits.toml", "signoff/brunig_lcm_8k.sources.toml", "signoff/brunig_lcm.common.toml",
           "signoff/brunig_lcm_8k.layout.toml"]
name = "brunig_lcm_8k-workload"
design = "design_8k.json"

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
synth = "build/flow_8k/synth/brunig_lcm_8k.v"
def = "build/flow_8k/11_final.def"
gds = "build/flow_8k/11_final.gds"

# Standard-cell power of the workload, recorded
[[goal]]
figure = "workload_cell_power_mw"
value = "power_mw - macro_power_mw"
