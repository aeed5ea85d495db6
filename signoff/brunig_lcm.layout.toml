# Brunig-LCM sign-off settings that follow the 16 KB block's implementation

# The kit's model ORs new data into the word; ours writes plainly
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The ring domain's scan chain ends on scan_out[15], which is timed against clk but holds still in
# functional mode, so the ring flop that ends the chain is no functional crossing. The stitch order
# puts that flop on the bridge's ring side since the ring node lost its start flop, so the entry
# names the flop and must follow the chain file when the order changes.
[[crossing]]
scheme = "static"
from = ["u_register_bridge.ring_refused"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out moves only in shift; in functional mode the chain's last ring flop drives a static test pin"
