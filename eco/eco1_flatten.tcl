# ============================================================================
# eco1_flatten.tcl    Flat netlist of the ECO synthesis
# ============================================================================

source flow/common.tcl
read_physical_views
read_verilog $::env(ECO1_SYNTH_NETLIST)
link_design $::env(DESIGN)
write_verilog $::env(ECO1_FLAT_NETLIST)
