# ============================================================================
# common.tcl    Libraries, corners and parasitics of every stage
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The SRAM has only a typical view, which serves at every corner; the mode
# constraints derate it.
define_corners ss tt ff
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner tt $::env(TYPICAL_LIB)
read_liberty -corner ff $::env(FAST_LIB)
foreach corner {ss tt ff} {
    read_liberty -corner $corner $::env(SRAM_LIB)
}

# ----------------------------------------------------------------------------
# Physical views and parasitics
# ----------------------------------------------------------------------------

proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEF) {
        read_lef $lef
    }
    read_lef $::env(SRAM_LEF)
}

proc load_parasitics {} {
    source $::env(LAYER_RC)
}

# Delay cells are kept for hold repair, which frees them where it runs.
# and2_0 is kept out as in synthesis.
proc set_cell_rules {} {
    set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__sedf*
                  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__sdfbb*
                  sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
                  sky130_fd_sc_hd__and2_0}
}

# Padding at every legalisation. Abutted, these masters break the npc
# spacing rule beside some neighbours. The north strip's cells get a site
# each side, because the strip's columns were legalised at full density
# and the router left shorts there.
proc pad_cells {} {
    set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $::env(NORTH_STRIP_CELLS) {
            if {[string match $pattern [$inst getName]]} {
                dpl::set_padding_inst $inst 1 1
                break
            }
        }
    }
}

proc write_stage {odb} {
    write_db $odb.tmp
    file rename -force $odb.tmp $odb
}
