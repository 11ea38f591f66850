# ============================================================================
# 6_route.tcl    Global and detailed routing on met1 to met4
# ============================================================================

source flow/common.tcl
read_db $::env(CTS_ODB)
set_cell_rules
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The adjustments are set here and not before placement, where the placer
# would read them as congestion and inflate every cell.
set_global_routing_layer_adjustment met1 $::env(GR_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(GR_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(GR_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(GR_ADJUST_MET4)

global_route -congestion_report_file $::env(BUILD_DIR)/reports/6_congestion.rpt -verbose

# Hold repair may use the delay cells, which every other step leaves alone
unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf*}
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -hold_margin 0.10
pad_cells
detailed_placement
global_route -end_incremental

# The SRAM inputs carry an antenna gate area only in the run-time LEF, so
# the repair sees them.
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
check_placement

# Fill and decap go in ahead of the router, which then keeps clear of them
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Past about a dozen iterations the count no longer falls; what is left
# goes to the ECO stage
detailed_route \
    -output_drc $::env(BUILD_DIR)/reports/6_route_drc.rpt \
    -drc_report_iter_step 4 \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1

check_antennas -report_file $::env(BUILD_DIR)/reports/6_antenna.rpt

write_stage $::env(ROUTE_ODB)
