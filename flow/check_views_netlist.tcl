# ============================================================================
# check_views_netlist.tcl    Hand-off netlist, parasitics and SDC in OpenSTA
# ============================================================================

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set dir    $::env(CHECK_DIR)
set libs   [dict create ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]

read_liberty [dict get $libs $corner]
read_liberty $::env(SRAM_LIB)
read_verilog $::env(CHECK_NETLIST)
link_design iprx
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# The final database timed with the mode's own constraints
set stream [open $dir/slack.txt]
set line [gets $stream]
close $stream
if {![regexp {^setup (\S+) hold (\S+)$} $line -> block_setup block_hold]} {
    error "check_views_netlist: $dir/slack.txt: unreadable line '$line'"
}

set result [format "%s %s: worst setup %.4f ns (database %.4f), hold %.4f ns (database %.4f)" \
    $mode $corner $setup $block_setup $hold $block_hold]
if {abs($setup - $block_setup) > 0.001 || abs($hold - $block_hold) > 0.001} {
    error "check_views_netlist: $result, off by more than 0.001 ns"
}
set stream [open $dir/netlist.txt w]
puts $stream "check_views_netlist: $result"
close $stream
puts "check_views_netlist: $result"
