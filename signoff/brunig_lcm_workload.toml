# Brunig-LCM sign-off of the sustained workload's power
# make power-compare runs it with --only bench,placement,power,goals. The main configuration takes
# its power from the virus, which the IR drop needs, so the workload's power goal stands here.
include = ["signoff/brunig_lcm.limits.toml", "signoff/brunig_lcm.sources.toml", "signoff/brunig_lcm.common.toml"]
name = "brunig_lcm-workload"
design = "design.json"

[vars]
power_run = "test=workload"

[files]
synth = "build/flow/synth/brunig_lcm.v"
def = "build/flow/11_final.def"
gds = "build/flow/11_final.gds"

# Release 1.3: standard-cell power at most 1% over release 1.2's 18.533 mW, spare cells included
[[goal]]
figure = "workload_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.72
