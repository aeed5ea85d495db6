# Ports of eco/mask_patch.v on release 1.3's routed database
# port              kind   pin of the release database (# is the port's bit)
# net: the net on the pin, or a copy of it behind buffers and inverter pairs
# complement: the complement of the pin's net, from a net behind an inverter
# loads: takes over every load of the pin's net but scan inputs
# pin: drives the pin, which leaves its net
# A gate of the release is named as the netlist names it: _064369_ drives ~(valid & core_write) and
# _076637_ drives ~(core_address[14:3] == 0), and the sign-off's equivalence holds the patch to that.
clk                 clock  -
reset               net    u_core_reset.s3$_DFF_P_/QN
valid_n             net    u_register_bridge.valid$_SDFF_PP0_/QN
access_n            net    _064369_/Y
block_n             net    _076637_/Y
address_n[0:2]      net    u_register_bridge.core_address[#]$_DFFE_PP_/QN
wdata_n[0:3]        net    u_register_bridge.core_wdata[#]$_DFFE_PP_/QN
read_kind_n[0:3]    net    u_bank_control.read_report_kind[#]$_DFF_P_/QN
write_kind_n[0:3]   net    u_bank_control.write_report_kind[#]$_DFF_P_/QN
request_n           net    u_register_bridge.request$_DFFE_PP_/QN
acknowledge_seen_n  net    u_register_bridge.u_acknowledge_sync.stage2$_DFF_P_/QN
ring_rdata_d_old[0:3]   net    u_register_bridge.ring_rdata[#]$_DFFE_PP_/D
refused_d_old       net    u_register_bridge.core_refused$_DFFE_PP_/D
read_kind_kept_n[0:3]   loads  u_bank_control.read_report_kind[#]$_DFF_P_/QN
write_kind_kept_n[0:3]  loads  u_bank_control.write_report_kind[#]$_DFF_P_/QN
ring_rdata_d[0:3]   pin    u_register_bridge.ring_rdata[#]$_DFFE_PP_/D
refused_d           pin    u_register_bridge.core_refused$_DFFE_PP_/D
