# Brunig-LCM release 1.1 sign-off configuration, the error counter as an ECO on release 1.0
include = ["signoff/brunig_lcm.limits.toml", "signoff/brunig_lcm.sources.toml", "signoff/brunig_lcm_eco.frozen.toml"]
design = "build/eco/src/design.json"

# Bench run whose activity gives power; -D power_run=test=workload selects another
[vars]
power_run = "test=virus"

# The patched RTL's synthesis, and the layout of the ECO on the routed release database
[files]
synth = "build/eco/synth/brunig_lcm.v"
def = "build/eco/4_eco_repair.def"
gds = "build/eco/4_eco_repair.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The pins must not move, so the committed release views are built again from the ECO's layout
[[rebuilt]]
committed = "views/brunig_lcm.lef"
built = "build/eco/views/brunig_lcm.lef"

[[rebuilt]]
committed = "views/brunig_lcm.pins.csv"
built = "build/eco/views/brunig_lcm.pins.csv"

# No release cell moves, and the change adds at most what it needs: 8 registers and a few dozen gates
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

# The read patch keeps every release cone, so no release cell is removed
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"

# The kit's model ORs new data into the word; ours writes plainly
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Scan flops and chains are inserted after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, and the ECO's registers are stitched into the nearest chain"

# Power is taken over the run's own window of traffic, which both the virus and the workload print
[power]
workload = "$power_run"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

# Crossings between clk and the ring clock, as in release 1.0
[[crossing]]
scheme = "static"
from = ["u_ring_node.*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out moves only in shift; in functional mode the chain's last ring flop drives a static test pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request*"]
reason = "request of the four-phase handshake, two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.acknowledge*", "u_core_reset.s3*"]
reason = "acknowledge and the core's synchronized reset, two flops each on the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write*", "u_ring_node.request_address*", "u_ring_node.request_wdata*"]
reason = "held by the ring node while the request is up; the core samples them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.core_rdata*", "u_register_bridge.core_refused*"]
reason = "held in core flops while the acknowledge is up; the ring side samples them only after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into a three-flop reset synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift the tester drives the resets against clk and the chains run through the reset synchronizers"

[[mutants.keep]]
module = "lcm_clock_gate"
reason = "a wrapper of the kit's ICG cell with no logic of its own"
