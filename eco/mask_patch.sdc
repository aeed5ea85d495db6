# Patch boundary timing, in ps
# The budgets come from release 1.3's routed timing at SS. Register outputs arrive with a loaded
# clock to QN and up to 60 ps of clock skew against the spare flops. The ring side's answer is
# taken on ring_clk, and the core's refusal had over 400 ps of slack.

create_clock -name clk -period 1000 [get_ports clk]

# Release register outputs, and the release's decode of a valid write and of the register block
set_input_delay 230 -clock clk [get_ports {reset valid_n address_n* wdata_n* read_kind_n* write_kind_n*}]
set_input_delay 300 -clock clk [get_ports access_n]
set_input_delay 380 -clock clk [get_ports block_n]

# Ring side of the bridge
create_clock -name ring_clk -period 4000
set_input_delay 230 -clock ring_clk [get_ports {request_n acknowledge_seen_n}]
set_input_delay 1000 -clock ring_clk [get_ports ring_rdata_d_old*]
set_output_delay 100 -clock ring_clk [get_ports ring_rdata_d*]
set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]

# Old refusal of the bridge
set_input_delay 500 -clock clk [get_ports refused_d_old]

# Capture register and the error logic
set_output_delay 50 -clock clk [get_ports refused_d]
set_output_delay 600 -clock clk [get_ports {read_kind_kept_n* write_kind_kept_n*}]
