# Brunig-LCM release 1.4 sign-off of the sustained workload's power, on the ECO layout
# make eco-signoff runs it through power-compare with --only bench,placement,power,goals.
include = ["signoff/brunig_lcm.limits.toml", "signoff/brunig_lcm.sources.toml", "signoff/brunig_lcm.common.toml"]
name = "brunig_lcm_eco-workload"
design = "build/eco/src/design.json"

[vars]
power_run = "test=workload"

[files]
synth = "build/eco/synth/brunig_lcm.v"
def = "build/eco/4_eco_final.def"
gds = "build/eco/4_eco_final.gds"

# Release 1.4: standard-cell power at most 1% over release 1.3's 18.256 mW
[[goal]]
figure = "workload_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.44
