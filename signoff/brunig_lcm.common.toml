# Brunig-LCM sign-off settings that every configuration of the block and its derivative shares

# Scan flops and chains are inserted after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Power is taken over the run's own window of traffic, which both the virus and the workload print
[power]
workload = "$power_run"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

# Crossings between clk and the ring clock
# Names begin with *, so that they also match inside the derivative's top, which holds the block
# as an instance.
[[crossing]]
scheme = "synchroniser"
from = ["*u_register_bridge.request*"]
reason = "request of the four-phase handshake, two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_register_bridge.acknowledge*", "*u_core_reset.s3*"]
reason = "acknowledge and the core's synchronized reset, two flops each on the ring clock"

[[crossing]]
scheme = "qualified"
from = ["*u_ring_node.request_write*", "*u_ring_node.request_address*", "*u_ring_node.request_wdata*"]
reason = "held by the ring node while the request is up; the core samples them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["*u_register_bridge.core_rdata*", "*u_register_bridge.core_refused*"]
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

# The clock gate wrapper holds only the kit's ICG cell, so it has nothing of its own to mutate
[[mutants.keep]]
module = "lcm_clock_gate"
reason = "a wrapper of the kit's ICG cell with no logic of its own"
