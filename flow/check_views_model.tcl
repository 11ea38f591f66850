# ============================================================================
# check_views_model.tcl    Port timing of the block or of its model
# ============================================================================

set view   $::env(CHECK_VIEW)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set dir    $::env(CHECK_DIR)
set libs   [dict create ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]

# Figures in the terms of write_timing_model, per port, clock and input or
# output transition, in ns:
#   setup, hold  data delay from the port less the register's clock latency,
#                plus the library setup or hold time
#   c2o_max      latest arrival at the output after the launching clock edge
#   c2o_min      earliest arrival, shown but not judged
# Only plain register checks and output delays count. Paths under a
# set_max_delay bound or from an unclocked start are left out.
proc figures {stream label} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }

    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        foreach transition {rise fall} {
            foreach {kind side} {setup max hold min} {
                foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
                                 -group_path_count 1 -endpoint_path_count 1] {
                    if {![$end is_check] || [$end is_path_delay]} continue
                    set path  [$end path]
                    set data  [expr {[$path arrival] - [[$path start_path] arrival]}]
                    set clock [sta::get_name [$end target_clk]]
                    if {$kind eq "setup"} {
                        set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
                    } else {
                        set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
                    }
                    puts $stream [format "%s,%s,%s,%s,%s,%.4f" $label $name $clock $kind $transition [expr {$value * 1e9}]]
                }
            }
        }
    }

    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach transition {rise fall} {
            foreach {kind side} {c2o_max max c2o_min min} {
                foreach end [find_timing_paths -${transition}_to $port -path_delay $side \
                                 -group_path_count 1 -endpoint_path_count 1] {
                    if {![$end is_output_delay] || [$end is_path_delay]} continue
                    set path [$end path]
                    if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [$path tag] -> clock mark]} continue
                    set edge  [expr {$mark eq "^" ? "rise" : "fall"}]
                    set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
                    puts $stream [format "%s,%s,%s,%s,%s,%.4f" $label $name $clock $kind $transition [expr {$value * 1e9}]]
                }
            }
        }
    }
}

source flow/check_views_ports.tcl

# The partners' driver and load of the common constraints, set on both
# views so that the ports see the same slews and loads
proc boundary {} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
    set_load 0.010 [all_outputs]
}

file mkdir $dir
read_liberty [dict get $libs $corner]

if {$view eq "block"} {
    read_liberty $::env(SRAM_LIB)
    read_db $::env(FINAL_ODB)
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    boundary

    # Clocks for the model's session
    set stream [open $dir/clocks.tcl w]
    foreach clock [all_clocks] {
        set waveform [lmap time [$clock waveform] { format %.4f [sta::time_sta_ui $time] }]
        puts $stream [format "create_clock -name %s -period %.4f -waveform {%s} \[get_ports {%s}\]" \
            [get_name $clock] [sta::time_sta_ui [$clock period]] $waveform \
            [get_full_name [get_property $clock sources]]]
    }
    close $stream

    # Slack as signed off, for the netlist check
    set stream [open $dir/slack.txt w]
    puts $stream [format "setup %.4f hold %.4f" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    close $stream

    set stream [open $dir/block_ports.csv w]
    puts $stream "port,clock,kind,transition,slack"
    dict for {key slack} [port_slacks] {
        puts $stream [format "%s,%.4f" [join $key ,] $slack]
    }
    close $stream

    set stream [open $dir/block.csv w]
    puts $stream "view,port,clock,kind,transition,ns"
    figures $stream block_derated

    # The model is written without the derates
    unset_timing_derate
    figures $stream block
    close $stream
} else {
    read_liberty $::env(CHECK_LIB)
    read_verilog $::env(CHECK_TOP)
    link_design iprx_top
    source $dir/clocks.tcl
    set_propagated_clock [all_clocks]
    boundary

    # Each port against the clock of its figures in the block
    set stream [open $dir/block.csv]
    gets $stream
    set related {}
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] label port clock kind
        if {$label eq "block"} {
            dict set related $port $clock 1
        }
    }
    close $stream
    dict for {port clocks} $related {
        foreach clock [dict keys $clocks] {
            if {[llength [get_ports $port -filter "direction == input"]]} {
                set_input_delay 0 -clock $clock -add_delay [get_ports $port]
            } else {
                set_output_delay 0 -clock $clock -add_delay [get_ports $port]
            }
        }
    }

    set stream [open $dir/model.csv w]
    puts $stream "view,port,clock,kind,transition,ns"
    figures $stream model
    close $stream
}
