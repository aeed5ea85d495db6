# Brunig-LCM scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Hold scan_mode high so that the clock mux clocks the ring domain from clk. scan_en stays
# free, so capture paths between the core and ring domains are timed as well as shift paths.
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# Derate the SRAM by 10%, because the kit gives it a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports *]

# Port budgets from the mean clock arrival at the registers
set tester [at_mean_arrival clk]
set_input_delay {*}$tester -min 0 [all_inputs -no_clocks]
set_input_delay {*}$tester -max 3000 [all_inputs -no_clocks]
set_output_delay {*}$tester -min 0 [all_outputs]
set_output_delay {*}$tester -max 3000 [all_outputs]
