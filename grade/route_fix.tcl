# ============================================================================
# route_fix.tcl    Edit of the grade's last routing fix on the routed database
# ============================================================================
#
# After the repair rounds of flow/6_2_eco.sh the grade's sign-off failed on
# two nets (run record 'Speed grade 2.0', section 10):
# * Antenna: the scan input of one flop in the north strip (SCD of
#   u_store/g_bank[0].read_data[11]_reg, on l_last_line[5]) kept a met1
#   side-area ratio of 811 against 400 through four rounds, although the
#   rounds put seven diodes beside it. Each cell input that keeps an
#   antenna miss gets a buf_8 of its own beside its cell: the long net then
#   ends on a gate of 0.7425 um2 instead of 0.159 um2, 4.7 times the area,
#   and only the buffer's short output net reaches the gate. On a scan
#   input the buffer adds delay on a scan hop only, which shift hold
#   welcomes and shift setup (40 ns) does not feel; on a data input it
#   adds the buffer's delay to the paths through that pin.
# * Capacitance: an SRAM data output (bank 5, dout1[22]) carried 27.92 fF
#   against the macro's 27.56 fF, 0.98 fF of it the input of a diode that
#   the global route's antenna repair put on the net. Most of the rest is
#   116 um of wire, 90 um of it met4 along the macro's edge, to the net's
#   buffer 110 um north of the pin. Such a net's buffer moves beside the
#   pin and its diodes go.
# * Slew: in release 2.1 a buffer that the repair put in the channel west
#   of bank 1 (gain1576, buf_16 after the rounds) drove three gates in the
#   north strip 100 um away and a bridge gate 550 um south, and the three
#   gates saw 1.02 ns at ss against 0.75 ns. Their pins sit beside the flop
#   that drives the buffer's input. A gate with a slew miss on a buffered
#   net that lies nearer the input's driver than the buffer moves to the
#   input net, which carries the same value.
# * Hold: a release may list data pins with a hold miss that sign-off found
#   on its routed layout (FIX_HOLD_PINS). Each gets FIX_HOLD_STAGES buffers
#   of FIX_HOLD_BUFFER in series beside its cell.
# * Scan hops: a release may list scan flops to move in their chain
#   (FIX_SCAN_MOVES, each 'flop>after': the flop leaves its place and
#   follows 'after') and scan inputs whose hop runs through buffers placed
#   away from it (FIX_SCAN_DETOURS). The stitch orders each chain on
#   straight distances, which cross the macro row as if it were not there,
#   and the repair placed the buffers of such a crossing where legalisation
#   put them. A move reconnects three scan inputs among existing flops
#   (and buffers a scan input that it hangs on a far net); a detour puts
#   the hop's buffers into free rows of the face strip of the channel that
#   gives the shortest path between the hop's ends. The
#   order of the chains after the edits, traced on the database before and
#   after, goes to FIX_SCAN_ORDER_OUT.
# The touched nets lose their wires and are routed again by the next step.
# FIX_IN_ODB and FIX_OUT_ODB name the databases; FIX_REPORT and FIX_SPEF
# are the antenna report and the slow-corner SPEF of the check before it.

source flow/common.tcl
read_db $::env(FIX_IN_ODB)
set_cell_rules
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
pad_cells
source flow/eco_procs.tcl

set block [ord::get_db_block]
remove_fillers
set before [net_pins]
global_route -start_incremental

# SRAM output nets over the macro's capacitance limit less FIX_CAP_MARGIN,
# on the slow-corner SPEF of the check before this step: the net's first
# buffer moves beside the SRAM pin, where legalisation puts it in the
# channel's face strip, and its diodes go, since the net is then a few um
read_spef -corner ss $::env(FIX_SPEF)
set file [open $::env(SRAM_LIB)]
set limits [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $file]]
close $file
set limit ""
foreach {- value} $limits {
    set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
}
if {$limit eq ""} {
    error "route_fix: no max_capacitance in $::env(SRAM_LIB)"
}
set bound [expr {$limit * (1.0 - $::env(FIX_CAP_MARGIN))}]
set moved 0
set removed 0
set checked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set loads 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            continue
        }
        # The body runs in another scope, so the command is built here
        sta::with_output_to_variable text [list report_net -corner ss -digits 6 [$net getName]]
        if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
            error "route_fix: no capacitance of [$net getName] in report_net: $text"
        }
        incr checked
        set total [expr {$high eq "" ? $low : $high}]
        if {$total <= $bound} {
            continue
        }
        set buffers {}
        foreach load [$net getITerms] {
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {$master eq $::env(DIODE_CELL)} {
                puts "route_fix: diode [$cell getName] taken off [$net getName]"
                odb::dbInst_destroy $cell
                incr removed
            } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} $master]} {
                lappend buffers $cell
            }
        }
        set box [$iterm getBBox]
        foreach buffer $buffers {
            $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            puts [format "route_fix: %s of %s (%.2f fF against %.2f fF) moved beside %s/%s" [$buffer getName] \
                [$net getName] [expr {$total * 1e3}] [expr {$bound * 1e3}] [$inst getName] [[$iterm getMTerm] getName]]
            incr moved
        }
    }
}
if {$checked == 0} {
    error "route_fix: no SRAM output net checked"
}
puts "route_fix: $checked SRAM output nets checked, $moved buffers moved, $removed diodes taken off"

# Gates with a slew miss on a buffered net, nearer the input's driver
set file [open $::env(FIX_SLEW_REPORT)]
set text [read $file]
close $file
set rehung 0
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$driver getMaster] getName]]} {
        puts "route_fix: slew miss at $pin, not on a buffered net, is left to sign-off"
        continue
    }
    set input [[$driver findITerm A] getNet]
    set source ""
    foreach term [$input getITerms] {
        if {[$term isOutputSignal]} {
            set source [$term getInst]
        }
    }
    if {$source eq ""} {
        puts "route_fix: slew miss at $pin, its buffer's input has no cell driver, is left to sign-off"
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lassign [$driver getLocation] buffer_x buffer_y
    lassign [$source getLocation] source_x source_y
    if {abs($x - $source_x) + abs($y - $source_y) >= abs($x - $buffer_x) + abs($y - $buffer_y)} {
        puts "route_fix: slew miss at $pin is nearer its buffer [$driver getName] and is left to sign-off"
        continue
    }
    $iterm disconnect
    $iterm connect $input
    puts "route_fix: $pin moved from the output of [$driver getName] to [$input getName]"
    incr rehung
}
puts "route_fix: $rehung gates with a slew miss moved to their buffer's input net"

# Named data pins with a hold miss
set hold_master [[ord::get_db] findMaster $::env(FIX_HOLD_BUFFER)]
if {$hold_master eq "NULL"} {
    error "route_fix: no master $::env(FIX_HOLD_BUFFER)"
}
set delayed 0
foreach pin $::env(FIX_HOLD_PINS) {
    set cell [$block findInst [file dirname $pin]]
    if {$cell eq "NULL"} {
        set cell [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] [file dirname $pin]]]
    }
    if {$cell eq "NULL"} {
        error "route_fix: no instance for hold pin $pin"
    }
    set iterm [$cell findITerm [file tail $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "route_fix: hold pin $pin is not connected"
    }
    lassign [$cell getLocation] x y
    set net [$iterm getNet]
    for {set stage 0} {$stage < $::env(FIX_HOLD_STAGES)} {incr stage} {
        set buffer [odb::dbInst_create $block $hold_master route_fix_hold_${delayed}_$stage]
        set output [odb::dbNet_create $block route_fix_hold_net_${delayed}_$stage]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set net $output
    }
    $iterm disconnect
    $iterm connect $net
    puts "route_fix: hold pin $pin delayed by $::env(FIX_HOLD_STAGES) $::env(FIX_HOLD_BUFFER)"
    incr delayed
}
puts "route_fix: $delayed hold pins delayed"

# Antenna gates: each gate that keeps an antenna miss after the rounds
# gets a buf_8 of its own beside its cell, so that the long net ends on the
# buffer's 0.7425 um2 and only the buffer's short output net reaches the
# gate. Diodes alone do not end such a miss: a diode raises the limit by
# the kit's 400 per um2 of its 0.4347 um2 and adds no gate area.
set buffered 0
set buffer_master [[ord::get_db] findMaster $::env(FIX_SCAN_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "route_fix: no master $::env(FIX_SCAN_BUFFER)"
}
set antenna_nets 0
set file [open $::env(FIX_REPORT)]
set text [read $file]
close $file
if {[regexp {VIOLATED} $text]} {
    dict for {name pins} [antenna_pins $::env(FIX_REPORT)] {
        incr antenna_nets
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "route_fix: antenna net $name is not in the design"
        }
        foreach pin $pins {
            set cell [$block findInst [file dirname $pin]]
            if {$cell eq "NULL"} {
                error "route_fix: no instance for $pin"
            }
            set gate [$cell findITerm [file tail $pin]]
            if {$gate eq "NULL" || [$gate getNet] ne $net} {
                error "route_fix: $pin is not on $name"
            }
            set master [[$cell getMaster] getName]
            if {$master eq $::env(SRAM_MASTER) || $master eq $::env(DIODE_CELL) || ![$gate isInputSignal]} {
                puts "route_fix: antenna gate $pin of $name ($master) is not a cell input and is left to sign-off"
                continue
            }
            if {[$net getSigType] eq "CLOCK"} {
                puts "route_fix: antenna gate $pin is on the clock net $name, whose delay the tree balanced, and is left to sign-off"
                continue
            }
            set buffer [odb::dbInst_create $block $buffer_master route_fix_ant_buf_$buffered]
            set output [odb::dbNet_create $block route_fix_ant_$buffered]
            lassign [$cell getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            $gate disconnect
            $gate connect $output
            puts "route_fix: $pin buffered by [$buffer getName] ([$buffer_master getName]) from $name"
            incr buffered
        }
    }
}
puts "route_fix: $antenna_nets antenna nets, $buffered gates buffered"

# The functional edits are routed first, so that the scan edits below
# take the channels' tracks that are left: release 2.1's detour through
# the channel between banks 0 and 1, routed together with them, sent the
# crossing net l_overruns[10] to 468 um (229 um without it) and an index
# synchroniser input to 1.01 ns of slew at ss
clear_channels
detailed_placement
check_placement
set nets [changed_nets $before]
destroy_wires $nets
puts "route_fix: [llength $nets] nets of the functional edits to route again: [lmap net $nets {$net getName}]"
global_route -end_incremental -allow_congestion
set before [net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Scan chains: moves and detours
# ----------------------------------------------------------------------------

proc fix_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL" && [string first "\\" $name] < 0} {
        set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    }
    if {$inst eq "NULL"} {
        error "route_fix: no instance $name"
    }
    return $inst
}

proc fix_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# The flop or port whose value reaches a scan sink through buffers and
# lockup latches, and the cells passed, from the sink back
proc fix_scan_source {net where} {
    set cells {}
    while {1} {
        if {$net eq "NULL"} {
            error "route_fix: $where is not connected"
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        set ports {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend ports $bterm
            }
        }
        if {[llength $drivers] + [llength $ports] != 1} {
            error "route_fix: net [$net getName] into $where has [expr {[llength $drivers] + [llength $ports]}] drivers"
        }
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $cells]
        }
        set driver [lindex $drivers 0]
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__sdf} $master]} {
            if {[[$driver getMTerm] getName] ne "Q"} {
                error "route_fix: $where is fed from [$inst getName]/[[$driver getMTerm] getName]"
            }
            return [list [$inst getName] $cells]
        }
        if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_} $master]} {
            set pin A
        } elseif {[regexp {^sky130_fd_sc_hd__dlx(tn|tp|bn|bp)_} $master]} {
            set pin D
        } else {
            error "route_fix: $where is fed through [$inst getName] ($master)"
        }
        lappend cells $inst
        set net [[$inst findITerm $pin] getNet]
    }
}

proc fix_read_order {path} {
    set chains [dict create]
    set file [open $path]
    set text [read $file]
    close $file
    set number 0
    foreach line [split $text "\n"] {
        incr number
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\d+)\s+(\S+)\s*$} $line -> chain name]} {
            error "route_fix: $path line $number unparsed: $line"
        }
        dict lappend chains $chain $name
    }
    if {![dict size $chains]} {
        error "route_fix: no chain in $path"
    }
    return $chains
}

# Every scan input and scan output of every chain against an order
proc fix_check_order {chains what} {
    set block [ord::get_db_block]
    set hops 0
    dict for {chain flops} $chains {
        set previous "scan_in\[$chain\]"
        foreach name $flops {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "route_fix: $what: $name of chain $chain is not in the database"
            }
            lassign [fix_scan_source [[$inst findITerm SCD] getNet] $name/SCD] source
            if {$source ne $previous} {
                error "route_fix: $what: $name/SCD is fed from $source, the order gives $previous"
            }
            set previous $name
            incr hops
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL"} {
            error "route_fix: $what: no port scan_out\[$chain\]"
        }
        lassign [fix_scan_source [$port getNet] "scan_out\[$chain\]"] source
        if {$source ne $previous} {
            error "route_fix: $what: scan_out\[$chain\] is fed from $source, the order gives $previous"
        }
        incr hops
    }
    puts "route_fix: $what: [dict size $chains] chains, $hops hops as ordered"
}

proc fix_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(DIODE_CELL)} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

# A buffer whose output net lost its last load goes, with the diodes on
# that net, and so on towards the source
proc fix_remove_dead {net} {
    while {$net ne "NULL" && [fix_loads $net] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$driver getMaster] getName]]} {
            error "route_fix: net [$net getName] lost its last load and is not a buffer's output"
        }
        set input [[$driver findITerm A] getNet]
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::env(DIODE_CELL)} {
                lappend diodes [$iterm getInst]
            }
        }
        foreach diode $diodes {
            odb::dbInst_destroy $diode
        }
        puts "route_fix: [$driver getName] left without a load, removed with [llength $diodes] diodes"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# The row nearest target, between low and high, in which a cell of the
# given width, at x snapped to the row's sites or moved clear of a fixed
# cell there (the row's end caps), overlaps no placed cell but those in
# skip and keeps its centre in the strip from strip_low to strip_high.
# Returns the cell's x and y.
proc fix_free_spot {x width strip_low strip_high height target low high skip} {
    set block [ord::get_db_block]
    set skip_names [lmap cell $skip {$cell getName}]
    set boxes {}
    set reach [expr {$strip_high - $strip_low + 2 * $width}]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $skip_names [$inst getName]] >= 0 || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] <= $strip_low - $reach || [$box xMin] >= $strip_high + $reach \
                || [$box yMax] <= $low || [$box yMin] >= $high} {
            continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [expr {[$inst getPlacementStatus] in {FIXED LOCKED FIRM COVER}}]]
    }
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] origin_x origin_y
        set row_box [$row getBBox]
        if {$origin_y < $low || $origin_y + $height > $high || [$row_box xMax] <= $strip_low || $origin_x >= $strip_high} {
            continue
        }
        lappend rows [list [expr {abs($origin_y - $target)}] $origin_x $origin_y [[$row getSite] getWidth] \
            [$row_box xMax]]
    }
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row - origin_x bottom site row_end
        set left [expr {$origin_x + round(double($x - $origin_x) / $site) * $site}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 fixed
            if {$fixed && $y0 < $bottom + $height && $y1 > $bottom && $x0 < $left + $width && $x1 > $left} {
                if {($x0 + $x1) / 2 < $left + $width / 2} {
                    set left [expr {$origin_x + int(ceil(double($x1 - $origin_x) / $site)) * $site}]
                } else {
                    set left [expr {$origin_x + int(floor(double($x0 - $width - $origin_x) / $site)) * $site}]
                }
            }
        }
        set centre [expr {$left + $width / 2}]
        if {$left < $origin_x || $left + $width > $row_end || $centre < $strip_low || $centre > $strip_high} {
            continue
        }
        set free 1
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 < $left + $width && $x1 > $left && $y0 < $bottom + $height && $y1 > $bottom} {
                set free 0
                break
            }
        }
        if {$free} {
            return [list $left $bottom]
        }
    }
    error "route_fix: no free row in the strip from x [expr {double($strip_low) / [$block getDefUnits]}] um"
}

set chains [fix_read_order $::env(FIX_SCAN_ORDER)]
fix_check_order $chains "database before the fix"

# Moves: the flop's old neighbours join, the flop's scan input takes the
# net that fed the scan input after 'after', and that input takes the
# flop's Q
set scan_moves 0
foreach entry [regexp -all -inline {\S+} $::env(FIX_SCAN_MOVES)] {
    if {![regexp {^([^>]+)>([^>]+)$} $entry -> flop_name after_name]} {
        error "route_fix: scan move '$entry' unparsed"
    }
    set flop  [[fix_find_inst $flop_name] getName]
    set after [[fix_find_inst $after_name] getName]
    set chain ""
    dict for {index flops} $chains {
        if {[lsearch -exact $flops $flop] >= 0} {
            set chain $index
        }
    }
    if {$chain eq ""} {
        error "route_fix: scan move '$entry': $flop is on no chain"
    }
    set flops [dict get $chains $chain]
    set from  [lsearch -exact $flops $flop]
    set to    [lsearch -exact $flops $after]
    set last  [expr {[llength $flops] - 1}]
    if {$to < 0} {
        error "route_fix: scan move '$entry': $after is not on chain $chain"
    }
    if {$to == $from || $to == $from - 1 || $from == $last || $to == $last} {
        error "route_fix: scan move '$entry' changes nothing or touches the hop to scan_out\[$chain\]"
    }
    set next_sink  [[$block findInst [lindex $flops $from+1]] findITerm SCD]
    set flop_sink  [[$block findInst $flop] findITerm SCD]
    set after_sink [[$block findInst [lindex $flops $to+1]] findITerm SCD]
    set into_flop  [$flop_sink getNet]
    set into_after [$after_sink getNet]
    set old_next   [$next_sink getNet]
    set q [[[$block findInst $flop] findITerm Q] getNet]
    if {$q eq "NULL"} {
        error "route_fix: scan move '$entry': $flop/Q is not connected"
    }
    foreach sink [list $next_sink $flop_sink $after_sink] {
        $sink disconnect
    }
    $next_sink  connect $into_flop
    $flop_sink  connect $into_after
    $after_sink connect $q
    fix_remove_dead $old_next

    # A scan input that the move hangs on a net driven from further than
    # FIX_SCAN_FAR_UM gets a FIX_SCAN_BUFFER beside it, as an antenna gate
    # above does: release 1.3's first move left such an input 417 um from
    # its driver with a met1 side-area ratio of 489 against 400
    set driver_point ""
    foreach iterm [$into_after getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_point [fix_point $iterm]
        }
    }
    foreach bterm [$into_after getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            set driver_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {$driver_point eq ""} {
        error "route_fix: scan move '$entry': net [$into_after getName] has no driver"
    }
    lassign [fix_point $flop_sink] sink_x sink_y
    set reach [expr {abs($sink_x - [lindex $driver_point 0]) + abs($sink_y - [lindex $driver_point 1])}]
    if {$reach > $::env(FIX_SCAN_FAR_UM) * [$block getDefUnits]} {
        set buffer [odb::dbInst_create $block $buffer_master route_fix_move_buf_$scan_moves]
        set output [odb::dbNet_create $block route_fix_move_net_$scan_moves]
        lassign [[$block findInst $flop] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $into_after
        [$buffer findITerm X] connect $output
        $flop_sink disconnect
        $flop_sink connect $output
        puts [format "route_fix: chain %s: %s/SCD, %.1f um from the driver of %s, buffered by %s" $chain $flop \
            [expr {double($reach) / [$block getDefUnits]}] [$into_after getName] [$buffer getName]]
    }
    set flops [lreplace $flops $from $from]
    set flops [linsert $flops [expr {[lsearch -exact $flops $after] + 1}] $flop]
    dict set chains $chain $flops
    puts "route_fix: chain $chain: $flop moved to follow $after"
    incr scan_moves
}

# Detours: the hop's buffers go into the face strip of the channel whose
# path between the hop's ends is shortest, spread evenly over the macro
# row from the source's side, each in the free row nearest its share of
# the row's height. The strip holds the SRAM pins' diodes and the repair's
# buffers of the nets that cross there: in release 2.1's first attempt a
# buffer put among them without that search pushed them aside, and the
# crossing net l_overruns[10] doubled its length; beside the channel's
# mouths (the second attempt) the buffers pushed the fill's index logic
# aside and its nets missed slew by up to 4.7 ns.
set dbu    [$block getDefUnits]
set face   [expr {round($::env(CHANNEL_FACE_UM) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend macros [$inst getBBox]
    }
}
if {![llength $macros]} {
    error "route_fix: no $::env(SRAM_MASTER) in the design"
}
set bottom [[lindex $macros 0] yMin]
set top    [[lindex $macros 0] yMax]
set core   [$block getCoreArea]
set faces  {}
foreach box $macros {
    foreach x [list [expr {[$box xMin] - $face / 2}] [expr {[$box xMax] + $face / 2}]] {
        set inside [expr {$x <= [$core xMin] || $x >= [$core xMax]}]
        foreach other $macros {
            if {$x > [$other xMin] && $x < [$other xMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend faces $x
        }
    }
}
set scan_detours 0
foreach pin [regexp -all -inline {\S+} $::env(FIX_SCAN_DETOURS)] {
    set inst [fix_find_inst [file dirname $pin]]
    set sink [$inst findITerm [file tail $pin]]
    if {$sink eq "NULL"} {
        error "route_fix: scan detour $pin: no such pin"
    }
    lassign [fix_scan_source [$sink getNet] $pin] source cells
    set source_inst [$block findInst $source]
    if {$source_inst eq "NULL"} {
        error "route_fix: scan detour $pin starts at a port"
    }
    # A hop that rides a functional net through its repeaters (release
    # 2.0's chain 2 crossing rode l_overruns[4], which the global route
    # took round bank 0) gets buffers of its own from the source's output,
    # FIX_SCAN_DETOUR_BUFFERS of FIX_SCAN_BUFFER, and the functional net
    # keeps its repeaters
    set own 1
    if {[llength $cells] < 2} {
        set own 0
    }
    foreach cell $cells {
        if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$cell getMaster] getName]]} {
            error "route_fix: scan detour $pin passes [$cell getName], not a buffer"
        }
        if {[fix_loads [[$cell findITerm X] getNet]] != 1} {
            set own 0
        }
    }
    if {!$own} {
        set net [[$source_inst findITerm Q] getNet]
        lassign [$source_inst getLocation] x y
        set added {}
        for {set k 0} {$k < $::env(FIX_SCAN_DETOUR_BUFFERS)} {incr k} {
            set buffer [odb::dbInst_create $block $buffer_master route_fix_detour_buf_${scan_detours}_$k]
            set output [odb::dbNet_create $block route_fix_detour_net_${scan_detours}_$k]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            set net $output
            set added [linsert $added 0 $buffer]
        }
        set old [$sink getNet]
        $sink disconnect
        $sink connect $net
        fix_remove_dead $old
        puts "route_fix: scan detour $pin rode [llength $cells] cells that drive more than the hop; [llength $added] buffers of its own from [$source_inst getName]/Q"
        set cells $added
    }
    lassign [fix_point [$source_inst findITerm Q]] source_x source_y
    lassign [fix_point $sink] sink_x sink_y
    set north [expr {$source_y > $top}]
    if {!(($north && $sink_y < $bottom) || ($source_y < $bottom && $sink_y > $top))} {
        error "route_fix: scan detour $pin does not cross the macro row"
    }
    set best ""
    foreach x $faces {
        set length [expr {abs($source_x - $x) + abs($source_y - $sink_y) + abs($x - $sink_x)}]
        if {$best eq "" || $length < $best_length} {
            set best $x
            set best_length $length
        }
    }

    # cells run from the sink back; the first placed is nearest the source
    set step [expr {double($top - $bottom) / [llength $cells]}]
    set placed {}
    foreach cell [lreverse $cells] k [lsearch -all $cells *] {
        set width  [[$cell getMaster] getWidth]
        set target [expr {round($north ? $top - ($k + 0.5) * $step : $bottom + ($k + 0.5) * $step)}]
        lassign [fix_free_spot [expr {round($best - $width / 2.0)}] $width [expr {$best - $face / 2}] \
            [expr {$best + $face / 2}] [[$cell getMaster] getHeight] $target $bottom $top $cells] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend placed [format "%s at y %.1f" [$cell getName] [expr {double($y) / $dbu}]]
    }
    puts [format "route_fix: scan detour %s from %s: %d buffers into the face strip at x %.1f um (%s), path %.1f um" \
        $pin $source [llength $cells] [expr {double($best) / $dbu}] [join $placed ", "] \
        [expr {double($best_length) / $dbu}]]
    incr scan_detours
}

fix_check_order $chains "database after $scan_moves scan moves and $scan_detours detours"
set file [open $::env(FIX_SCAN_ORDER_OUT) w]
foreach chain [lsort -integer [dict keys $chains]] {
    foreach name [dict get $chains $chain] {
        puts $file "$chain  $name"
    }
}
close $file

clear_channels
detailed_placement
check_placement
set nets [changed_nets $before]
destroy_wires $nets
puts "route_fix: [llength $nets] nets of the scan edits to route again: [lmap net $nets {$net getName}]"
global_route -end_incremental -allow_congestion
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

write_stage $::env(FIX_OUT_ODB)
