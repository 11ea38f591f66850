# ============================================================================
# eco2_edit.tcl    ECO 2 swaps in place and global route
# ============================================================================

source flow/common.tcl
read_db $::env(ECO2_START)
set_cell_rules
load_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/eco_procs.tcl
source eco/eco1_procs.tcl
source eco/eco2_procs.tcl

set block [ord::get_db_block]
set before [net_pins]
set origins [dict create]
foreach inst [$block getInsts] {
    dict set origins [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set swapped 0
foreach list [list $::env(ECO2_SWAPS) $::env(ECO2_CHAINS)] {
    set swaps [read_swaps $list]
    apply_swaps $swaps
    incr swapped [dict size $swaps]
}

# A mirrored cell keeps its right edge through a swap, so it is put back
# at its origin, where the smaller master lies inside the old one. FIRM
# cells are released for the move alone.
set restored 0
foreach inst [$block getInsts] {
    set origin [dict get $origins [$inst getName]]
    if {$origin ne [$inst getLocation]} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation {*}$origin
        $inst setPlacementStatus $status
        incr restored
    }
}
puts "eco2: $restored mirrored cells put back at their origins"
puts "eco2: $swapped cells swapped in place"

# ----------------------------------------------------------------------------
# Planned diodes
# ----------------------------------------------------------------------------

# Each at the free sites nearest its gate, which the downsized gate has
# usually just freed beside itself; fill under it gives way
set fillers_removed 0
index_sites
set moved_off 0.0
foreach entry [apply_diodes [read_diodes $::env(ECO2_DIODES)]] {
    lassign $entry diode gate
    lassign [$gate getLocation] x y
    set moved_off [expr {max($moved_off, [place_near $diode $x $y])}]
}
puts [format "eco2: %d planned diodes placed, the farthest %.2f um from its gate, %d fill cells taken out" \
          [llength [read_diodes $::env(ECO2_DIODES)]] [expr {$moved_off / [$block getDefUnits]}] $fillers_removed]
check_placement -verbose -report_file $::env(BUILD_DIR)/reports/eco2_placement_check.rpt

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

set nets [changed_nets $before]
destroy_wires $nets
set stream [open $::env(ECO2_NETS_REPORT) w]
foreach net $nets {
    puts $stream [$net getName]
}
close $stream
puts "eco2: [llength $nets] nets lose their wires and are routed again"
global_route -end_incremental

filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement

write_stage $::env(ECO2_EDIT_ODB)
