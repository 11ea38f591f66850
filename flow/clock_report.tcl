# ============================================================================
# clock_report.tcl    Insertion delay and skew per clock at ss
# ============================================================================

source flow/common.tcl
read_db $::env(CLOCK_ODB)
set_cell_rules
load_parasitics

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics on a routed design, else placement estimates
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef -corner ss $::env(CLOCK_SPEF)
    puts "clock_report: parasitics from $::env(CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
    puts "clock_report: placement parasitics"
}

# Limits in ns; a clock without an insertion limit is held to skew only
set limits [dict create \
    rxclk   [list $::env(RXCLK_INSERTION_NS) $::env(CLOCK_SKEW_NS)] \
    lclk    [list $::env(LCLK_INSERTION_NS)  $::env(CLOCK_SKEW_NS)] \
    cfg_clk [list {}                         $::env(CLOCK_SKEW_NS)]]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register clock pins, and the SRAM clock pins, which are no registers to
# the timer. Arrivals are late ones at ss with the mode's derates, so the
# insertion delay counts from the clock pin through the OCC or clock mux.
# The OCC's own registers run on the raw clock ahead of its mux and are
# left out.
set occ_pattern "^([join $::env(OCC_INSTANCES) |])/"
set sram_pins [get_pins -quiet -of_objects \
    [get_cells -quiet -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"] \
    -filter "name == clk0 || name == clk1"]
if {[llength $sram_pins] != 16} {
    error "clock_report: found [llength $sram_pins] SRAM clock pins, expected 16"
}

set failures 0
set handle [open $::env(CLOCK_REPORT) w]
puts $handle "# clock  sink  arrival_ns"
foreach clock [dict keys $limits] {
    lassign [dict get $limits $clock] insertion_limit skew_limit
    # The timer takes an SRAM for one register with both clock pins, so its
    # pins are dropped here and counted by port instead. Port 0 of every bank
    # writes on rxclk and port 1 reads on lclk, and that clock must reach it.
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[lsearch -exact $sram_pins $pin] < 0} {
            lappend sinks $pin
        }
    }
    foreach pin $sram_pins {
        set port_clock [dict get {clk0 rxclk clk1 lclk} [lindex [split [get_full_name $pin] /] end]]
        if {$port_clock ne $clock} {
            continue
        }
        if {[lsearch -exact [lmap seen [get_property $pin clocks] {get_full_name $seen}] $clock] < 0} {
            error "clock_report: $clock does not reach [get_full_name $pin]"
        }
        lappend sinks $pin
    }
    set arrivals {}
    foreach sink $sinks {
        set pin [lindex $sink 0]
        if {[regexp $occ_pattern [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "clock_report: no arrival at [get_full_name $pin]"
        }
        lappend arrivals [list [get_full_name $pin] $arrival]
        puts $handle [format "%-8s %s %.4f" $clock [get_full_name $pin] $arrival]
    }
    if {[llength $arrivals] == 0} {
        puts "clock_report: FAIL $clock has no sinks"
        incr failures
        continue
    }
    set sorted   [lsort -real -index 1 $arrivals]
    set earliest [lindex $sorted 0]
    set latest   [lindex $sorted end]
    set skew     [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    set verdict  "pass"
    if {$insertion_limit ne "" && [lindex $latest 1] > $insertion_limit} {
        set verdict "FAIL"
    }
    if {$skew > $skew_limit} {
        set verdict "FAIL"
    }
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "clock_report: %-4s %-8s %5d sinks  insertion %6.3f ns (limit %s)  skew %6.3f ns (limit %s)" \
        $verdict $clock [llength $arrivals] [lindex $latest 1] \
        [expr {$insertion_limit eq "" ? "none" : $insertion_limit}] $skew $skew_limit]
    puts "clock_report:      latest   [lindex $latest 0]"
    puts "clock_report:      earliest [lindex $earliest 0] [format %.3f [lindex $earliest 1]] ns"
}
close $handle

if {$failures > 0} {
    error "clock_report: $failures clocks over their limits"
}
