# ============================================================================
# eco2_estimate.tcl    Power of the swap lists on sign-off's activity
# ============================================================================

# The typical corner with 1.1's extracted parasitics and the pin activity
# of the 1.1 sign-off run, once as built and once with the swaps. The
# swapped cells' wires are the old ones, so this is an estimate.
set_thread_count $::env(THREADS)
define_corners tt
read_liberty -corner tt $::env(TYPICAL_LIB)
read_liberty -corner tt $::env(SRAM_LIB)
read_db $::env(ECO2_START)
read_spef -corner tt $::env(ECO2_SPEF_TT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO2_PORTS_SDC)
namespace eval ::so {}
source $::env(ECO2_ACTIVITY_DIR)/activity.tcl
source eco/eco2_procs.tcl

proc instance_mw {} {
    set powers [dict create]
    foreach inst [sta::network_leaf_instances] {
        dict set powers [get_full_name $inst] [expr {[lindex [sta::instance_power $inst [sta::cmd_scene]] 3] * 1e3}]
    }
    return $powers
}

proc total_mw {powers} {
    return [tcl::mathop::+ {*}[dict values $powers]]
}

proc area_um2 {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE CORE_ANTENNACELL}} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    return $area
}

set powers_before [instance_mw]
set before [total_mw $powers_before]
set area_before [area_um2]
foreach list $::env(ECO2_SWAP_LISTS) {
    apply_swaps [read_swaps $list]
}
# The diodes count in the area. Their pin load is not in the parasitics
# read above, about 1 fF a net.
apply_diodes [read_diodes $::env(ECO2_DIODES)]
set powers_after [instance_mw]
set after [total_mw $powers_after]
set area_after [area_um2]

# Every instance whose power changed, for the table by class
set stream [open $::env(ECO2_ESTIMATE_OUT).instances w]
puts $stream "instance\tbefore_mw\tafter_mw"
dict for {name value} $powers_after {
    set old [expr {[dict exists $powers_before $name] ? [dict get $powers_before $name] : 0.0}]
    if {$value != $old} {
        puts $stream [format "%s\t%.9f\t%.9f" [string map {\\ {}} $name] $old $value]
    }
}
close $stream
set stream [open $::env(ECO2_ESTIMATE_OUT) w]
puts $stream [format "power_table_mw before %.4f after %.4f change %.4f" $before $after [expr {$after - $before}]]
puts $stream [format "cell_area_um2 before %.1f after %.1f change %.1f" $area_before $area_after [expr {$area_after - $area_before}]]
close $stream
puts [format "eco2: power %.4f -> %.4f mW, cell area %.1f -> %.1f um2" $before $after $area_before $area_after]
