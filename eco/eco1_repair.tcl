# ============================================================================
# eco1_repair.tcl    Antenna and slew repair of the ECO's nets
# ============================================================================

source flow/common.tcl
read_db $::env(ECO_IN)
set_cell_rules
load_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/eco_procs.tcl
source eco/eco1_procs.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set round $::env(ECO_ROUND)
set touched {}
foreach list [list $::env(ECO1_NETS_REPORT) $::env(ECO1_REPAIR_NETS)] {
    set file [open $list]
    while {[gets $file name] >= 0} {
        lappend touched $name
    }
    close $file
}

set before [net_pins]
global_route -start_incremental
index_sites
set fillers_removed 0

# A diode beside each gate over the ratio, on nets that the ECO routed
set report $::env(BUILD_DIR)/reports/6_2_antenna_$round.rpt
set diodes 0
lassign $::env(ECO_COUNTS) antenna slew cap
if {$antenna > 0} {
    set master [$db findMaster $::env(DIODE_CELL)]
    dict for {name pins} [antenna_pins $report] {
        set net [find_net $name]
        if {[$net getName] ni $touched} {
            error "eco1: antenna net $name was not routed by the ECO"
        }
        foreach pin $pins {
            set gate [find_inst [file dirname $pin]]
            set diode [odb::dbInst_create $block $master eco1_diode_${round}_$diodes]
            [$diode findITerm DIODE] connect $net
            lassign [$gate getLocation] x y
            place_near $diode $x $y
            incr diodes
        }
    }
}
puts "eco1: $diodes diodes added"

# A larger driver where a new cell's net misses its slew or capacitance
set names {}
foreach inst [$block getInsts] {
    if {[string match "eco1_*" [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {$slew + $cap > 0} {
    set swapped [upsize_new_drivers $::env(BUILD_DIR)/reports/6_2_slew_$round.rpt $names]
    puts "eco1: $swapped new drivers sized up"
}
check_placement

set nets [changed_nets $before]
destroy_wires $nets
set file [open $::env(ECO1_REPAIR_NETS) a]
foreach net $nets {
    if {[$net getName] ni $touched} {
        puts $file [$net getName]
    }
}
close $file
puts "eco1: [llength $nets] nets routed again in repair round $round, $fillers_removed fill and decap cells taken out"
global_route -end_incremental
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement

write_stage $::env(ECO_OUT)
