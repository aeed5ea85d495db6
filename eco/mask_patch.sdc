# Patch boundary timing, in ps
# The budgets come from release 1.3's routed timing at SS. Register outputs arrive with a loaded
# clock to QN and up to 60 ps of clock skew against the spare flops. The old D inputs of the
# bridge's capture registers arrive late, so the read-back join gets what their slack leaves.

create_clock -name clk -period 1000 [get_ports clk]

# Release register outputs
set_input_delay 230 -clock clk [get_ports {reset valid_n write_n address_n* wdata_n* read_kind_n* write_kind_n*}]

# Old capture inputs of the bridge
set_input_delay 880 -clock clk [get_ports rdata_d_old*]
set_input_delay 500 -clock clk [get_ports refused_d_old]

# Capture registers and the error logic
set_output_delay 50 -clock clk [get_ports {rdata_d* refused_d}]
set_output_delay 600 -clock clk [get_ports {read_kind_kept_n* write_kind_kept_n*}]
