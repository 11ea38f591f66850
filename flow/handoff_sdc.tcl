# ============================================================================
# handoff_sdc.tcl    Resolved constraints of one mode for integration
# ============================================================================

# The mode's constraints are read on the final database at all three
# corners and written back as plain SDC. The written file names the
# reference register of each port budget and needs no Tcl procedures.
set mode $::env(HANDOFF_MODE)
set sdc  $::env(HANDOFF_SDC_OUT)

define_corners ss tt ff
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner tt $::env(TYPICAL_LIB)
read_liberty -corner ff $::env(FAST_LIB)
foreach corner {ss tt ff} {
    read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(FINAL_ODB)
foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $sdc.tmp

set header [list \
    "# [file tail $sdc]    Constraints of IPRX, $mode mode" \
    "#" \
    "# Written by flow/handoff_sdc.tcl from [file tail $::env(HANDOFF_SDC)] on the final" \
    "# database, with the parasitics of ss, tt and ff loaded. Port budgets refer" \
    "# to the register nearest the mean clock arrival (-reference_pin)." \
    ""]

set source [open $sdc.tmp]
set text [read $source]
close $source
set target [open $sdc.tmp w]
puts -nonewline $target "[join $header \n]\n$text"
close $target
file rename -force $sdc.tmp $sdc
