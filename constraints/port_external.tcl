# ============================================================================
# port_external.tcl    Port registers against the partners' clock trees
# ============================================================================

# The sign-off budgets count from the core's mean clock arrival. This check
# also times the front-end and fill ports against ideal external clocks that
# arrive after the partners' own trees, so that a core tree shorter than its
# partner's shows up as lost setup at the front-end inputs or lost hold at
# the latch row.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set root      [file dirname [file dirname [file normalize [info script]]]]
set kit       [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref
set kit_cells $kit/sky130_fd_sc_hd/lib
set kit_sram  $kit/sky130_sram_macros/lib

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set database   [setting PORT_DB ""]
set sdc_file   [setting PORT_SDC $root/constraints/iprx_func.sdc]
set slow_lib   [setting SLOW_LIB $kit_cells/sky130_fd_sc_hd__ss_100C_1v60.lib]
set fast_lib   [setting FAST_LIB $kit_cells/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set sram_lib   [setting SRAM_LIB $kit_sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set slow_spef  [setting PORT_SPEF_SLOW ""]
set fast_spef  [setting PORT_SPEF_FAST ""]
set layer_rc   [setting PORT_LAYER_RC ""]
set corner     [setting PORT_CORNER ""]

# Launch tree of the front end and latch tree of the channel array, in ns
# at the slow corner. A partner's tree is built of the same clock buffers,
# which keep 0.32 to 0.40 of their ss delay at ff over their Liberty
# tables, so at the fast corner both are taken as 0.40 of that.
set fe_tree    [setting PARTNER_FE_TREE_NS    3.0]
set latch_tree [setting PARTNER_LATCH_TREE_NS 3.5]
set fast_share [setting PARTNER_FAST_SHARE    0.40]

if {$database eq ""} {
    puts stderr "port_external: set PORT_DB to a database after the clock tree, then run openroad -exit [info script]"
    exit 2
}

# ----------------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------------

# Each corner runs in a session of its own, as the sign-off times them.
if {$corner eq ""} {
    set failed 0
    foreach one {slow fast} {
        set ::env(PORT_CORNER) $one
        if {[catch { exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr }]} {
            set failed 1
        }
    }
    puts [expr {$failed ? "port_external: FAIL" : "port_external: PASS"}]
    exit $failed
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

proc check_ports {} {
    global corner database sdc_file slow_lib fast_lib sram_lib slow_spef fast_spef layer_rc
    global fe_tree latch_tree fast_share

    set libs [dict create slow $slow_lib fast $fast_lib]
    set spefs [dict create slow $slow_spef fast $fast_spef]
    if {![dict exists $libs $corner]} { error "PORT_CORNER is slow or fast, not $corner" }

    read_liberty [dict get $libs $corner]
    read_liberty $sram_lib
    read_db $database

    # Extracted parasitics, or else estimates from the placement
    if {[dict get $spefs $corner] ne ""} {
        read_spef [dict get $spefs $corner]
    } elseif {$layer_rc ne ""} {
        source $layer_rc
        estimate_parasitics -placement
    } else {
        puts "$corner: no parasitics, so wires count as ideal"
    }

    # The SDC takes its reference pins from the built tree
    set ::clock_tree_built 1
    source $sdc_file
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }

    # External clocks, ideal, after the partners' trees, with the
    # uncertainty of the core clock that they stand beside
    set share [expr {$corner eq "fast" ? $fast_share : 1.0}]
    foreach {name master tree setup} [list fe_launch rxclk $fe_tree 0.30 latch_row lclk $latch_tree 0.40] {
        create_clock -name $name -period [get_property [get_clocks $master] period]
        set_clock_latency -source [expr {$share * $tree}] [get_clocks $name]
        set_clock_uncertainty -setup $setup [get_clocks $name]
        set_clock_uncertainty -hold  0.05   [get_clocks $name]
    }

    # Interface budgets, counted here from the partners' clocks
    set fe_inputs    [get_ports {fe_data* fe_edge* fe_err*}]
    set fe_outputs   [get_ports {fe_pi_code* fe_thresh* fe_gain*}]
    set fill_outputs [get_ports {fill_data* fill_strobe}]

    set_input_delay  -add_delay -clock fe_launch -max  4.8 $fe_inputs
    set_input_delay  -add_delay -clock fe_launch -min  1.0 $fe_inputs
    set_output_delay -add_delay -clock fe_launch -max  5.5 $fe_outputs
    set_output_delay -add_delay -clock fe_launch -min  0.0 $fe_outputs
    set_output_delay -add_delay -clock latch_row -max  8.3 $fill_outputs
    set_output_delay -add_delay -clock latch_row -min -0.5 $fill_outputs

    # Setup at the slow corner, hold at the fast one
    set side [expr {$corner eq "slow" ? "max" : "min"}]
    set groups [list \
        "fe inputs"    [list -from [get_clocks fe_launch]] \
        "fe outputs"   [list -to   [get_clocks fe_launch]] \
        "fill outputs" [list -to   [get_clocks latch_row]]]

    set failed 0
    foreach {label filter} $groups {
        set ends [find_timing_paths {*}$filter -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        set worst ""
        set violations 0
        foreach end $ends {
            set slack [expr {[$end slack] * 1e9}]
            if {$slack < 0} { incr violations }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [$end pin]]]
            }
        }
        if {![llength $ends]} {
            puts [format "%-5s %-12s %s  no paths" $corner $label [expr {$side eq "max" ? "setup" : "hold "}]]
            set failed 1
            continue
        }
        puts [format "%-5s %-12s %s  %4d paths  worst %7.3f ns at %s  %d violated" $corner $label \
            [expr {$side eq "max" ? "setup" : "hold "}] [llength $ends] {*}$worst $violations]
        if {$violations} { set failed 1 }
    }
    return $failed
}

if {[catch { check_ports } failed]} {
    puts stderr "port_external: $failed"
    exit 2
}
exit $failed
