# Brunig-LCM sign-off configuration
include = ["signoff/brunig_lcm.limits.toml"]
design = "design.json"

# Bench run whose activity gives power; -D power_run=test=workload selects another
[vars]
power_run = "test=virus"

[files]
synth = "build/flow/synth/brunig_lcm.v"
def = "build/flow/10_final.def"
gds = "build/flow/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's model ORs new data into the word; ours writes plainly
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Scan flops and chains are inserted after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[power]
workload = "$power_run"

# Crossings between clk and the ring clock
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

# Asynchronous inputs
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

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "chain inputs move only in shift; with scan_en held low no flop selects them"

# The clock gate wrapper holds only the kit's ICG cell, so it has nothing of its own to mutate
[[mutants.keep]]
module = "lcm_clock_gate"
reason = "a wrapper of the kit's ICG cell with no logic of its own"
