# ============================================================================
# eco1_edit.tcl    ECO 1 edits, placement and global route
# ============================================================================

package require json

source flow/common.tcl
read_db $::env(ECO1_START)
set_cell_rules
load_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/eco_procs.tcl
source eco/eco1_procs.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set file  [open $::env(ECO1_EDITS)]
set edits [json::json2dict [read $file]]
close $file

set before [net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc pin_net {reference} {
    if {[dict exists $reference new]} {
        return [find_net [dict get $reference new]]
    }
    return [find_net [dict get $reference old]]
}

foreach name [dict get $edits nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "eco1: net $name exists already"
    }
    odb::dbNet_create $block $name
}

set added {}
foreach cell [dict get $edits cells] {
    set name   [dict get $cell name]
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "eco1: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "eco1: $name could not be created"
    }
    dict for {pin reference} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco1: [dict get $cell master] has no pin $pin"
        }
        $iterm connect [pin_net $reference]
    }
    lappend added [list $inst [dict get $cell near]]
}

set reconnected 0
foreach item [dict get $edits rewire] {
    set inst [find_inst [dict get $item inst]]
    set iterm [$inst findITerm [dict get $item pin]]
    if {[$iterm getNet] ne [find_net [dict get $item old_net]]} {
        error "eco1: [dict get $item inst]/[dict get $item pin] is on [[$iterm getNet] getName],\
               not on [dict get $item old_net]"
    }
    $iterm disconnect
    $iterm connect [pin_net [dict get $item net]]
    incr reconnected
}
puts "eco1: [llength $added] cells and [llength [dict get $edits nets]] nets added, $reconnected pins reconnected"

# ----------------------------------------------------------------------------
# Placement in free sites
# ----------------------------------------------------------------------------

index_sites
set fillers_removed 0
foreach entry $added {
    lassign $entry inst near
    place_near $inst [expr {round([lindex $near 0] * $dbu)}] [expr {round([lindex $near 1] * $dbu)}]
}

# ----------------------------------------------------------------------------
# Sizing of the new cells
# ----------------------------------------------------------------------------

# The placement estimate reads short of the routed wire, where a select
# that drives 16 multiplexers had 1.83 ns of slew, so the new drivers are
# sized to a tighter limit
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_transition $::env(ECO1_SLEW_TARGET_NS) [current_design]
# A select drives the 16 multiplexers of its counter, over more than the
# reach of one gate, so every new net of 8 loads or more is buffered before
# any gate is sized
set eco1_buffers 0
foreach entry $added {
    set inst [lindex $entry 0]
    if {[load_count $inst] >= $::env(ECO1_BUFFER_LOADS)} {
        buffer_loads $inst
    }
}
for {set round 0} {$round < 4} {incr round} {
    set names {}
    foreach inst [$block getInsts] {
        if {[string match "eco1_*" [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    estimate_parasitics -placement
    set report $::env(BUILD_DIR)/reports/eco1_sizing_$round.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    if {![upsize_new_drivers $report $names]} {
        break
    }
}

set report [open $::env(ECO1_PLACEMENT_REPORT) w]
puts $report "cell master x_um y_um target_x_um target_y_um distance_um"
foreach entry $added {
    lassign $entry inst near
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %.3f %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [lindex $near 0] [lindex $near 1] \
        [expr {abs(double($x) / $dbu - [lindex $near 0]) + abs(double($y) / $dbu - [lindex $near 1])}]]
}
close $report
puts "eco1: [llength $added] cells placed, $fillers_removed fill and decap cells taken out"

check_placement -verbose -report_file $::env(BUILD_DIR)/reports/eco1_placement_check.rpt

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

set nets [changed_nets $before]
destroy_wires $nets
set file [open $::env(ECO1_NETS_REPORT) w]
foreach net $nets {
    puts $file [$net getName]
}
close $file
puts "eco1: [llength $nets] nets lose their wires and are routed again"
global_route -end_incremental

filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement

write_stage $::env(ECO1_EDIT_ODB)
