# ============================================================================
# handoff.tcl    Timing model of one mode and corner
# ============================================================================

# One corner is loaded per session: with several loaded, a fast model took
# the slow corner's clock-to-output.
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set model  $::env(HANDOFF_MODEL)
set libs   [dict create ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]

read_liberty [dict get $libs $corner]
read_liberty $::env(SRAM_LIB)
read_db $::env(FINAL_ODB)
read_spef $::env(HANDOFF_SPEF)

# Port delays count from the built tree. The constraints come without their
# drivers and loads: write_timing_model counted the clock port's driver into
# every arc, and with parasitics loaded it counted the output load twice.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name iprx_${mode}_${corner} -cell_name iprx $model.tmp

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

set corner_names [dict create ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95]
set header [list \
    "/* [file tail $model]    Timing model of IPRX, $mode mode, [dict get $corner_names $corner]" \
    "" \
    "   Written by flow/handoff.tcl (write_timing_model) from the final netlist," \
    "   the $corner parasitics and the $mode constraints without drivers and loads." \
    "" \
    "   Every figure that involves the SRAM macros is an estimate: the macros" \
    "   have only a typical view (TT, 1.8 V, 25 C), which serves at every corner." \
    "" \
    "   The arcs carry no on-chip variation derate. A cell derate at the top" \
    "   level applies to the clock-to-output arcs, not to setup and hold. */" \
    ""]

set source [open $model.tmp]
set text [read $source]
close $source
set target [open $model.tmp w]
puts -nonewline $target "[join $header \n]\n$text"
close $target
file rename -force $model.tmp $model
