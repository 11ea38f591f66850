# ============================================================================
# 8_eco.tcl    Timing repair round on the routed database
# ============================================================================

source flow/common.tcl
read_db $::env(FINAL_ODB)
set_cell_rules
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Only new and resized cells may move: the rest are locked around the
# legalisation and released after it.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf*}
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -hold_margin 0.05

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [$inst getMaster]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

detailed_route \
    -output_drc $::env(BUILD_DIR)/reports/8_eco_drc.rpt

filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
write_stage $::env(BUILD_DIR)/8_eco.odb
