# ============================================================================
# handoff_sdc.tcl    Resolved constraints of one mode and corner
# ============================================================================

# The mode's constraints are read on the final database and written back as
# plain SDC, which names the reference register of each port budget and
# needs no Tcl procedures. One corner is loaded per session, because the
# register nearest the mean clock arrival depends on the corners loaded. With
# all three loaded, func hold at ff came out 0.005 ns below the database's own
# timing (run record "Hand-off views").
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc    $::env(HANDOFF_SDC_OUT)
set libs   [dict create ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]

read_liberty [dict get $libs $corner]
read_liberty $::env(SRAM_LIB)
read_db $::env(FINAL_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $sdc.tmp

set header [list \
    "# [file tail $sdc]    Constraints of IPRX, $mode mode, $corner corner" \
    "#" \
    "# Written by flow/handoff_sdc.tcl from [file tail $::env(HANDOFF_SDC)] on the final" \
    "# database with the $corner parasitics. Port budgets refer to the register" \
    "# nearest the mean clock arrival at this corner (-reference_pin)." \
    ""]

set source [open $sdc.tmp]
set text [read $source]
close $source
set target [open $sdc.tmp w]
puts -nonewline $target "[join $header \n]\n$text"
close $target
file rename -force $sdc.tmp $sdc
