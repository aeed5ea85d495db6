# Brunig-LCM 8 KB derivative sign-off limits, from the specification
# Equal to the 1.2 GHz grade's limits but for the banks, which are the kit's 128-word instance.
# The outline's goal joins at the derivative's RTL freeze.

kind = "block"
kit = "asap7"

# Planned size: as the 16 KB block at READ_ENTRIES = 12, less one bit of address logic.
# The size check allows 1.5 times this.
cells = 60000

[limits]
# 3% of 0.7 V per rail with the power virus's activity scaled by 1.25.
# Static drop is linear in current, so 2.4% at unscaled activity bounds it.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each SRAM counts 3 pJ an access, so 3.6 mW when accessed every cycle at 1.2 GHz. The 128-word
# instance's Liberty view has the 256-word one's energy tables, so the 256-word bank's figure is kept.
macro_mw.fakeram7_128x64 = 3.6

[timing]
# Longest bound on a crossing between clk and ring_clk or on an asynchronous input, one core period
max_delay_ns = 0.833

# Core clock, functional mode, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# Ring clock, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift at 100 MHz on the core clock pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Read data to the abutting tensor core, rd_ready included
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Read request from the tensor core, rq_ready included
[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Write request from the DMA fabric across the cluster, wr_ready included
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clock and reset pins, driven by the chip's clock and reset trees
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Test pins, static in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained conversion workload, in vectors per thousand cycles
[[goal]]
figure = "bench_sustained_vectors_per_kcycle"
min = 900

# Read latency without contention, in cycles
[[goal]]
figure = "bench_read_latency_cycles"
max = 10
