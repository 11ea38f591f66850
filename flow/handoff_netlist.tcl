# ============================================================================
# handoff_netlist.tcl    Final netlist with supply connections
# ============================================================================

read_db $::env(FINAL_ODB)
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST).tmp
file rename -force $::env(HANDOFF_NETLIST).tmp $::env(HANDOFF_NETLIST)
