# Brunig-LCM release 1.4: the ECO layout's wiring on M6, M7 and V5 to V7 against release 1.3's
# make eco-frozen-upper runs it with --only frozen. The ECO aims to leave these layers as released,
# and this run names every layer that it changed.
include = ["signoff/brunig_lcm.limits.toml", "signoff/brunig_lcm.sources.toml", "signoff/brunig_lcm.common.toml"]
name = "brunig_lcm_eco-upper"
design = "build/eco/src/design.json"

[vars]
power_run = "test=virus"

[files]
synth = "build/eco/synth/brunig_lcm.v"
def = "build/eco/4_eco_final.def"
gds = "build/eco/4_eco_final.gds"

[frozen]
start = "build/flow/11_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
