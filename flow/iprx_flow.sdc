# ============================================================================
# iprx_flow.sdc    Constraints for placement, tree and repair
# ============================================================================

source $::env(FUNC_SDC)

# scan_en is left free so that the shift paths into the scan flops are timed
# with the functional clocks and receive hold repair like any other path.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Partner trees
# ----------------------------------------------------------------------------

# Hold at the front end and at the latch row, against virtual clocks that
# arrive after the partners' trees at the fast corner. Only minimum output
# delays are given, so these clocks add hold checks alone and setup stays
# with the mode's budgets.
set fast_share $::env(PARTNER_FAST_SHARE)
create_clock -name fe_launch -period 12.121
create_clock -name latch_row -period 15.151
set_clock_latency -source [expr {$fast_share * $::env(PARTNER_FE_TREE_NS)}]    [get_clocks fe_launch]
set_clock_latency -source [expr {$fast_share * $::env(PARTNER_LATCH_TREE_NS)}] [get_clocks latch_row]
# The check against the partners' trees allows 0.05 ns. Repair here runs on
# placement and global-route parasitics, and on the routed layout the port
# outputs lost up to 0.14 ns of hold against them (0.102 ns at global route,
# -0.042 ns extracted), so the flow asks PORT_HOLD_MARGIN_NS more.
set_clock_uncertainty -hold [expr {0.05 + $::env(PORT_HOLD_MARGIN_NS)}] [get_clocks {fe_launch latch_row}]

set_output_delay -add_delay -clock fe_launch -min  0.0 [get_ports {fe_pi_code* fe_thresh* fe_gain*}]
set_output_delay -add_delay -clock latch_row -min -0.5 [get_ports {fill_data* fill_strobe}]
