# ============================================================================
# clock_branches.tcl    Sink arrivals per leaf and branch at ss
# ============================================================================

source flow/common.tcl
read_db $::env(CLOCK_ODB)
set_cell_rules
load_parasitics

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef -corner ss $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Sinks by driver
# ----------------------------------------------------------------------------

# The same sinks as the clock report: register clock pins, and SRAM clock
# pins by port, without the OCC's own registers.
set occ_pattern "^([join $::env(OCC_INSTANCES) |])/"
set sram_pins [get_pins -quiet -of_objects \
    [get_cells -quiet -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"] \
    -filter "name == clk0 || name == clk1"]

proc driver_of {pin} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    return [get_cells -of_objects $drivers]
}

# The branch of a leaf is the first hub driver up its fan-in
proc branch_of {cell} {
    for {set depth 0} {$depth < 12} {incr depth} {
        set name [get_full_name $cell]
        if {[string match *_hub_*_drive_* $name]} {
            return $name
        }
        set input [lindex [get_pins -of_objects $cell -filter "direction == input && is_clock"] 0]
        if {$input eq ""} {
            set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        }
        foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_name $candidate] in {A CLK}} {
                set input $candidate
            }
        }
        set cell [driver_of $input]
        if {$cell eq ""} {
            return "-"
        }
    }
    return "-"
}

set handle [open $::env(BRANCH_REPORT) w]
puts $handle "clock,driver,master,branch,sinks,earliest_ns,latest_ns"
foreach clock {rxclk lclk cfg_clk} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[lsearch -exact $sram_pins $pin] < 0} {
            lappend sinks $pin
        }
    }
    foreach pin $sram_pins {
        if {[dict get {clk0 rxclk clk1 lclk} [get_name $pin]] eq $clock} {
            lappend sinks $pin
        }
    }
    set groups [dict create]
    foreach pin $sinks {
        if {[regexp $occ_pattern [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "clock_branches: no arrival at [get_full_name $pin]"
        }
        set driver [driver_of $pin]
        if {$driver eq ""} {
            error "clock_branches: no single driver at [get_full_name $pin]"
        }
        dict lappend groups [get_full_name $driver] $arrival
    }
    dict for {name arrivals} $groups {
        set cell [get_cells $name]
        set sorted [lsort -real $arrivals]
        puts $handle [format "%s,%s,%s,%s,%d,%.4f,%.4f" $clock $name [get_property $cell ref_name] \
            [branch_of $cell] [llength $arrivals] [lindex $sorted 0] [lindex $sorted end]]
    }
}
close $handle
puts "clock_branches: wrote $::env(BRANCH_REPORT)"
