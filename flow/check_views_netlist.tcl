# ============================================================================
# check_views_netlist.tcl    Hand-off netlist, parasitics and SDC in OpenSTA
# ============================================================================

set mode      $::env(CHECK_MODE)
set corner    $::env(CHECK_CORNER)
set dir       $::env(CHECK_DIR)
set libs      [dict create ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]
set tolerance 0.001

source flow/check_views_ports.tcl

file delete $dir/netlist.txt

# The final database timed with the mode's own constraints
set stream [open $dir/slack.txt]
set line [gets $stream]
close $stream
if {![regexp {^setup (\S+) hold (\S+)$} $line -> block_setup block_hold]} {
    error "check_views_netlist: $dir/slack.txt: unreadable line '$line'"
}

# The database's port rows
set stream [open $dir/block_ports.csv]
set header [gets $stream]
if {$header ne "port,clock,kind,transition,slack"} {
    error "check_views_netlist: $dir/block_ports.csv: unexpected header '$header'"
}
set block {}
set number 1
while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != 5 || [lindex $fields 2] ni {setup hold max min}
        || ![string is double -strict [lindex $fields 4]]} {
        error "check_views_netlist: $dir/block_ports.csv:$number: unreadable line '$line'"
    }
    set key [lrange $fields 0 3]
    if {[dict exists $block $key]} {
        error "check_views_netlist: $dir/block_ports.csv:$number: row repeated for $key"
    }
    dict set block $key [lindex $fields 4]
}
close $stream
if {![dict size $block]} {
    error "check_views_netlist: $dir/block_ports.csv: no port rows"
}

# The hand-off views
read_liberty [dict get $libs $corner]
read_liberty $::env(SRAM_LIB)
read_verilog $::env(CHECK_NETLIST)
link_design iprx
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Port rows of the netlist
set netlist [port_slacks]
set stream [open $dir/netlist_ports.csv w]
puts $stream "port,clock,kind,transition,slack"
dict for {key slack} $netlist {
    puts $stream [format "%s,%.4f" [join $key ,] $slack]
}
close $stream
if {![dict size $netlist]} {
    error "check_views_netlist: $mode $corner: no port rows in the netlist"
}

# Every row of either side
set keys    [lsort -unique [concat [dict keys $block] [dict keys $netlist]]]
set misses  {}
set largest 0.0
set largest_key {}
foreach key $keys {
    set label [join $key]
    if {![dict exists $netlist $key]} {
        lappend misses [list Inf "$label: database [dict get $block $key] ns, no path in the netlist"]
        continue
    }
    if {![dict exists $block $key]} {
        lappend misses [list Inf [format "%s: netlist %.4f ns, no path in the database" $label [dict get $netlist $key]]]
        continue
    }
    set difference [expr {[dict get $netlist $key] - [dict get $block $key]}]
    if {$largest_key eq "" || abs($difference) > abs($largest)} {
        set largest     $difference
        set largest_key $key
    }
    if {abs($difference) > $tolerance} {
        lappend misses [list [expr {abs($difference)}] [format "%s: netlist %.4f ns, database %.4f ns, off by %+.4f" \
            $label [dict get $netlist $key] [dict get $block $key] $difference]]
    }
}
if {abs($setup - $block_setup) > $tolerance || abs($hold - $block_hold) > $tolerance} {
    lappend misses [list Inf "worst setup or hold slack off by more than $tolerance ns"]
}

set result [format "%s %s: worst setup %.4f ns (database %.4f), hold %.4f ns (database %.4f),\
    %d port rows, largest difference %+.4f ns (%s)" \
    $mode $corner $setup $block_setup $hold $block_hold [llength $keys] $largest [join $largest_key]]
if {[llength $misses]} {
    set misses [lsort -real -decreasing -index 0 $misses]
    foreach miss [lrange $misses 0 19] {
        puts "  [lindex $miss 1]"
    }
    if {[llength $misses] > 20} {
        puts "  and [expr {[llength $misses] - 20}] more"
    }
    error "check_views_netlist: $result; [llength $misses] failed, largest: [lindex $misses 0 1]"
}

set stream [open $dir/netlist.txt w]
puts $stream "check_views_netlist: $result"
close $stream
puts "check_views_netlist: $result"
