# ============================================================================
# 6_2_unblock.tcl    Wires around pins where the router found no access
# ============================================================================
#
# The router can stop on a pin that lost its access to wires left in place,
# also on nets that were not touched (DRT-1231). Given ECO_NETS, a file of
# the nets that the access check found, exactly those nets lose their wires.
# Given ECO_PINS, from the router's log, the wires of every net within 5 um
# of each cell on such a pin's net are taken up. Their guides are routed
# again and ECO_OUT goes back to the router step.

source flow/common.tcl
read_db $::env(ECO_IN)
set_cell_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/eco_procs.tcl

set block [ord::get_db_block]
if {[info exists ::env(ECO_NETS)]} {
    set nets {}
    set file [open $::env(ECO_NETS)]
    while {[gets $file name] >= 0} {
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            close $file
            error "eco: no net $name"
        }
        lappend nets $net
    }
    close $file
    if {![llength $nets]} {
        error "eco: no nets in $::env(ECO_NETS)"
    }
    puts "eco: [llength $nets] nets with wires on pins without access rerouted"
} else {
    set cells {}
    # split, not list parsing: escaped brackets in the names must stay
    foreach pin [split [string trim $::env(ECO_PINS)] " "] {
        if {$pin eq ""} {
            continue
        }
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            error "eco: no instance for the pin $pin"
        }
        # The pin's net is routed anew, and each of its pins can meet wires
        # left in place: the router stopped on one pin after another of one
        # reset net. So every cell on that net counts, not only the one named.
        set iterm [$inst findITerm [file tail $pin]]
        if {$iterm eq "NULL"} {
            error "eco: no pin [file tail $pin] on [$inst getName]"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend cells $inst
            continue
        }
        foreach other [$net getITerms] {
            lappend cells [$other getInst]
        }
    }
    set cells [lsort -unique $cells]
    if {![llength $cells]} {
        error "eco: no pins given"
    }
    set nets [nets_near $cells 5.0]
    puts "eco: [llength $cells] cells on the nets of the pins without access, [llength $nets] nets around them rerouted"
}

global_route -start_incremental
destroy_wires $nets
global_route -end_incremental -allow_congestion

write_stage $::env(ECO_OUT)
