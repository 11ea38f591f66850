# ============================================================================
# route_fix.tcl    Edit of the grade's last routing fix on the routed database
# ============================================================================
#
# After the repair rounds of flow/6_2_eco.sh the grade's sign-off failed on
# two nets (run record 'Speed grade 2.0', section 10):
# * Antenna: the scan input of one flop in the north strip (SCD of
#   u_store/g_bank[0].read_data[11]_reg, on l_last_line[5]) kept a met1
#   side-area ratio of 811 against 400 through four rounds, although the
#   rounds put seven diodes beside it. Such a scan input gets a buf_8 of
#   its own beside its flop: the long net then ends on a gate of 0.7425 um2
#   instead of 0.159 um2, 4.7 times the area, and only the buffer's short
#   output net reaches the scan input. The buffer adds delay on a scan hop
#   only, which shift hold welcomes and shift setup (40 ns) does not feel.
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

# Antenna gates that are scan inputs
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
        foreach pin $pins {
            if {[file tail $pin] ne "SCD"} {
                puts "route_fix: antenna gate $pin of $name is not a scan input and is left to sign-off"
                continue
            }
            set flop [$block findInst [file dirname $pin]]
            if {$flop eq "NULL"} {
                error "route_fix: no instance for $pin"
            }
            set scd [$flop findITerm SCD]
            if {[$scd getNet] ne $net} {
                error "route_fix: $pin is not on $name"
            }
            set buffer [odb::dbInst_create $block $buffer_master route_fix_scan_buf_$buffered]
            set output [odb::dbNet_create $block route_fix_scan_$buffered]
            lassign [$flop getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            $scd disconnect
            $scd connect $output
            puts "route_fix: $pin buffered by [$buffer getName] ([$buffer_master getName]) from $name"
            incr buffered
        }
    }
}
puts "route_fix: $antenna_nets antenna nets, $buffered scan inputs buffered"

clear_channels
detailed_placement
check_placement
set nets [changed_nets $before]
destroy_wires $nets
puts "route_fix: [llength $nets] nets to route again: [lmap net $nets {$net getName}]"
global_route -end_incremental -allow_congestion
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

write_stage $::env(FIX_OUT_ODB)
