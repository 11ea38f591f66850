# ============================================================================
# eco2_antenna.tcl    Antenna ratios of the swap lists on 1.1's wires
# ============================================================================

# A smaller drive has a smaller input gate, so a long net that met its
# ratios with the old load can miss them with the new one. The swaps are
# made in the database alone and the ratios written for every pin.
read_db $::env(ECO2_START)

set block [ord::get_db_block]
set db    [ord::get_db]
foreach path [list $::env(ECO2_SWAPS_IN) $::env(ECO2_CHAINS_IN)] {
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        lassign $line name master target
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "eco2: cell $name not found"
        }
        if {[[$inst getMaster] getName] ne $master} {
            error "eco2: $name is [[$inst getMaster] getName], not $master"
        }
        $inst swapMaster [$db findMaster $target]
    }
    close $stream
}

check_antennas -verbose -report_file $::env(ECO2_ANTENNA_REPORT)
