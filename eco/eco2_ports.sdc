# ============================================================================
# eco2_ports.sdc    Port budgets against the partners' trees, slow corner
# ============================================================================

# The functional constraints with the external clocks and budgets of
# constraints/port_external.tcl at ss, so that the sizing plan keeps the
# setup of that check
source $::env(FUNC_SDC)

create_clock -name fe_launch -period [get_property [get_clocks rxclk] period]
create_clock -name latch_row -period [get_property [get_clocks lclk] period]
set_clock_latency -source $::env(PARTNER_FE_TREE_NS)    [get_clocks fe_launch]
set_clock_latency -source $::env(PARTNER_LATCH_TREE_NS) [get_clocks latch_row]
set_clock_uncertainty -setup 0.30 [get_clocks fe_launch]
set_clock_uncertainty -setup 0.40 [get_clocks latch_row]
set_clock_uncertainty -hold  0.05 [get_clocks {fe_launch latch_row}]

set_input_delay  -add_delay -clock fe_launch -max 4.8 [get_ports {fe_data* fe_edge* fe_err*}]
set_input_delay  -add_delay -clock fe_launch -min 1.0 [get_ports {fe_data* fe_edge* fe_err*}]
set_output_delay -add_delay -clock fe_launch -max 5.5 [get_ports {fe_pi_code* fe_thresh* fe_gain*}]
set_output_delay -add_delay -clock fe_launch -min 0.0 [get_ports {fe_pi_code* fe_thresh* fe_gain*}]
set_output_delay -add_delay -clock latch_row -max 8.3 [get_ports {fill_data* fill_strobe}]
set_output_delay -add_delay -clock latch_row -min -0.5 [get_ports {fill_data* fill_strobe}]
