# ============================================================================
# tree_trim.tcl    Root delay stages taken off late clocks
# ============================================================================

source flow/common.tcl
read_db $::env(TRIM_IN_ODB)
set_cell_rules
load_parasitics

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Latest sink
# ----------------------------------------------------------------------------

# Every register clock pin of the clock, the spare flops included, less
# the OCC's own registers and the SRAMs, whose two clock pins the timer
# puts under both clocks
set occ_pattern "^([join $::env(OCC_INSTANCES) |])/"
proc latest_sink {clock} {
    set latest 0.0
    set name   ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[regexp $::occ_pattern [get_full_name $pin]] || [get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER)} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "trim: no arrival at [get_full_name $pin]"
        }
        if {$arrival > $latest} {
            set latest $arrival
            set name   [get_full_name $pin]
        }
    }
    return [list $latest $name]
}

# The stages that the tree stage put ahead of the root buffer, first
# behind the root net
proc root_stages {root} {
    set stages {}
    set inst [[ord::get_db_block] findInst ${root}_root]
    while {$inst ne "NULL"} {
        set driver "NULL"
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ${root}_root_pad_* [[$iterm getInst] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "NULL"} {
            set stages [linsert $stages 0 $driver]
        }
        set inst $driver
    }
    return $stages
}

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------

# The tree stage adds root delay towards the placement target, in steps of
# about 0.2 ns. A tree that starts 0.05 ns early takes one step more and
# then ends past the insertion cap on placement estimates. A stage is taken
# off while the clock's latest sink is past its cap and a stage remains.
foreach {clock root cap} [list rxclk u_occ_rx $::env(RXCLK_INSERTION_NS) lclk u_occ_l $::env(LCLK_INSERTION_NS)] {
    lassign [latest_sink $clock] latest sink
    set before $latest
    set taken  0
    while {$latest > $cap} {
        set stages [root_stages $root]
        if {![llength $stages]} {
            break
        }
        set stage [lindex $stages end]
        set input  [[$stage findITerm A] getNet]
        set output [[$stage findITerm X] getNet]
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $input
            }
        }
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        lassign [latest_sink $clock] latest sink
        incr taken
    }
    puts [format "trim: %-6s %d of %d root stages taken off, latest sink %.3f to %.3f ns (cap %.3f ns) at %s" \
        $clock $taken [expr {$taken + [llength [root_stages $root]]}] $before $latest $cap $sink]
}

write_stage $::env(TRIM_OUT_ODB)
