# Brunig-LCM 1.2 GHz speed grade sign-off limits, from the specification
# Equal to the 1.0 GHz limits but for the core clock's functional period, the crossing bound
# and the SRAM power, which follow the faster clock.

kind = "block"
kit = "asap7"

# Planned size: synthesis gives about 60,000 cells at READ_ENTRIES = 12, the smallest accepted
# value, so the first estimate of 50,000 is corrected. The size check allows 1.5 times this.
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
# Each SRAM counts 3 mW when accessed every cycle at 1.0 GHz, 3 pJ an access, so 3.6 mW at 1.2 GHz
macro_mw.fakeram_256x64 = 3.6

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

# Outline fixed at RTL freeze: 213.5 by 213.5 um bounding box less a 106.75 by 106.75 um
# notch, standard cells and banks at 48% of the L
[[goal]]
figure = "die_area_um2"
min = 45582
max = 45583
