# Brunig-LCM 8 KB derivative sign-off settings that follow its implementation

# The kit ships no model of the 128-word bank; ours reads in one cycle and writes plainly
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# The ring domain's scan chain ends on scan_out[15], which is timed against clk but holds still in
# functional mode, so the ring flop that ends the chain is no functional crossing. The entry names
# the flop that the derivative's stitch order puts last, and must follow the chain file when the
# order changes.
[[crossing]]
scheme = "static"
from = ["u_lcm.u_register_bridge.u_core_running_sync.stage2"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out moves only in shift; in functional mode the chain's last ring flop drives a static test pin"

# Coordinate bits that the derivative's ten-bit address does not read
[[allow]]
what = "unread_input"
names = ["rq_n[10]", "rq_h[10]", "wr_n[10]", "wr_h[10]"]
reason = "bit 10 of n and h enters the quad address only through products kept to ten bits, so it has no effect (specification, 8 KB derivative); c and w stay read, since either can be the quad dimension, which is divided by four first"
