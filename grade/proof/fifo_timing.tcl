# ============================================================================
# fifo_timing.tcl    Unplaced timing of one mapped deskew FIFO
# ============================================================================

read_liberty $::env(FIFO_LIB)
read_verilog $::env(FIFO_NETLIST)
link_design $::env(FIFO_TOP)

# Ports at the clock edge
create_clock -name clk -period $::env(FIFO_PERIOD_NS) [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 0.01 [all_outputs]

report_checks -to [get_ports {read_data[*]}] -format end -group_path_count 1
report_checks -from [get_pins -of_objects [get_cells -filter "ref_name =~ *dfrtp*"] -filter "direction == output"] \
    -format end -group_path_count 1
