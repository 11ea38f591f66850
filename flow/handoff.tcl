# ============================================================================
# handoff.tcl    Abstract and timing model of one mode and corner
# ============================================================================

# One corner is loaded per session: with several loaded, a fast model took
# the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set libs   [dict create ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]

set_thread_count $::env(THREADS)
read_liberty [dict get $libs $corner]
read_liberty $::env(SRAM_LIB)
read_db $::env(FINAL_ODB)
read_spef $::env(EXTRACT_DIR)/$corner.spef

# Port delays count from the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

file mkdir $::env(HANDOFF_DIR)
write_timing_model -library_name iprx_${mode}_${corner} -cell_name iprx \
    $::env(HANDOFF_DIR)/iprx_${mode}_${corner}.lib

if {$mode eq "func" && $corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/iprx.lef
}
