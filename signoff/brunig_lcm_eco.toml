# Brunig-LCM release 1.4 sign-off configuration, ERROR_MASK as a metal-only ECO on release 1.3
include = ["signoff/brunig_lcm.limits.toml", "signoff/brunig_lcm.sources.toml", "signoff/brunig_lcm.common.toml"]
design = "build/eco/src/design.json"

# Bench run whose activity gives power; -D power_run=test=workload selects another
[vars]
power_run = "test=virus"

# The patched RTL's synthesis, and the ECO layout on release 1.3's routed database
[files]
synth = "build/eco/synth/brunig_lcm.v"
def = "build/eco/4_eco_final.def"
gds = "build/eco/4_eco_final.gds"

# The pins must not move, so the committed views are built again from the ECO layout
[[rebuilt]]
committed = "views/brunig_lcm.lef"
built = "build/eco/views/brunig_lcm.lef"

[[rebuilt]]
committed = "views/brunig_lcm.pins.csv"
built = "build/eco/views/brunig_lcm.pins.csv"

# ERROR_MASK's read-back, from the bridge's address registers and the mask's spare flops
[[crossing]]
scheme = "qualified"
from = ["spare_*_flop_0", "u_register_bridge.core_address*"]
to = ["u_register_bridge.ring_rdata*"]
reason = "ERROR_MASK's read-back, decoded from the bridge's address and the mask, both held still while the acknowledge is up; the ring side samples it only after its synchronized acknowledge"

# Metal only: the base layers, the clock tree, the pins and the outline of release 1.3 stay, and
# the power layers keep every wire and via
[frozen]
start = "build/flow/11_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9", "V9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Release 1.3's margins: setup at SS and hold at FF in both modes at least 10 ps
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
