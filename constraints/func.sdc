# Brunig-LCM functional mode

source /opt/signoff/sdc.tcl

# Core clock
# The speed grade sets the period in ps through CLK_PERIOD_PS: 833 for 1.2 GHz, which the layout is
# built for, or 1000 for 1.0 GHz. Crossings and static pins are bounded at one core period.
set clk_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 833}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# Hold scan_mode low so that the clock mux gives the ring domain ring_clk.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low so that clock gates follow their enables and scan flops take D.
set_case_analysis 0 [get_ports scan_en]
# Cut the mux's test leg as well. Case analysis already blocks it, but check_setup traces
# clocks without constants and would otherwise see clk on every ring register.
set_disable_timing [get_pins *u_ring_clock_mux.u_mux/A1]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# Derate the SRAM by 10%, because the kit gives it a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Clock and reset pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk rst_n ring_rst_n}]

# Read data, read request, write request
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rd_* rq_* wr_*} -filter "direction == input"]
set_load 4 [get_ports {rd_* rq_*}]
set_load 10 [get_ports wr_*]

# Ring
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports ring_in_*]
set_load 4 [get_ports {ring_in_* ring_out_*}]

# Test pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_* -filter "direction == input"]
set_load 4 [get_ports scan_*]

# Port budgets from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Read data
set_input_delay {*}$core -min 0 [get_ports rd_* -filter "direction == input"]
set_input_delay {*}$core -max 400 [get_ports rd_* -filter "direction == input"]
set_output_delay {*}$core -min 0 [get_ports rd_* -filter "direction == output"]
set_output_delay {*}$core -max 400 [get_ports rd_* -filter "direction == output"]

# Read request
set_input_delay {*}$core -min 0 [get_ports rq_* -filter "direction == input"]
set_input_delay {*}$core -max 450 [get_ports rq_* -filter "direction == input"]
set_output_delay {*}$core -min 0 [get_ports rq_* -filter "direction == output"]
set_output_delay {*}$core -max 450 [get_ports rq_* -filter "direction == output"]

# Write request
set_input_delay {*}$core -min 0 [get_ports wr_* -filter "direction == input"]
set_input_delay {*}$core -max 550 [get_ports wr_* -filter "direction == input"]
set_output_delay {*}$core -min 0 [get_ports wr_* -filter "direction == output"]
set_output_delay {*}$core -max 550 [get_ports wr_* -filter "direction == output"]

# Ring bytes
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]

# Scan chain pins
set_input_delay -clock clk 0 [get_ports scan_in*]
set_output_delay -clock clk 0 [get_ports scan_out*]
# The chains only move in shift, so their pins are static here and have no budget. Bound
# the paths from the chain inputs at one core cycle instead.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_in*]
# A static input has no hold relation to the clock.
set_false_path -hold -from [get_ports scan_in*]
# Bound the paths to the chain outputs the same way, keeping their hold check.
set_max_delay $clk_period -ignore_clock_latency -to [get_ports scan_out*]

# Crossings between clk and ring_clk
# The clocks are asynchronous and every crossing ends in a synchronizer or is held data that
# one qualifies, so bound each direction at one core cycle with no clock latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# There is no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the ring-to-core direction the same way.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation this way either.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n change at any time and feed only the first stage of their reset
# synchronizers, so bound them at one core cycle instead of a clocked budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
