# ============================================================================
# 2_floorplan.tcl    Outline, macro row, pins, taps and scan flops
# ============================================================================

source flow/common.tcl
read_physical_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
set_cell_rules

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDefUnits]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# ----------------------------------------------------------------------------
# Measured areas
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $::env(SRAM_MASTER)} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isBlock]} {
        error "floorplan: unexpected block [$inst getName] ([$master getName])"
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} {
    error "floorplan: found [llength $macros] $::env(SRAM_MASTER) macros, expected 8"
}

# Banks in order, from the hierarchical name g_bank[b]
set banks {}
foreach inst $macros {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "floorplan: no bank index in [$inst getName]"
    }
    lappend banks [list $bank $inst]
}
set banks [lsort -integer -index 0 $banks]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
    if {[set site [$lib findSite unithd]] ne "NULL"} {
        break
    }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

set sram          [[lindex $macros 0] getMaster]
set macro_width   [expr {[$sram getHeight] / double($dbu)}]
set macro_height  [expr {[$sram getWidth] / double($dbu)}]
set bank_count    [llength $macros]
set channel_count [expr {$bank_count + 1}]

set utilisation   [expr {$::env(UTILISATION_PCT) / 100.0}]
set aspect        $::env(ASPECT_RATIO)
set core_area_target [expr {($cell_area + $macro_area) / $utilisation}]
set width_target  [expr {sqrt($aspect * $core_area_target)}]
set row_minimum   [expr {$bank_count * $macro_width + $channel_count * $::env(MIN_CHANNEL_UM)}]

# The macro row sets the width when 45% gives a narrower core. Macros sit on
# the site grid, so each channel is rounded up to it and the core width
# follows from the row.
set channel [expr {max($::env(MIN_CHANNEL_UM), ($width_target - $bank_count * $macro_width) / $channel_count)}]
set macro_offsets {}
set x [snap_up $channel $site_width]
for {set bank 0} {$bank < $bank_count} {incr bank} {
    lappend macro_offsets $x
    set x [snap_up [expr {$x + $macro_width + $channel}] $site_width]
}
set core_width  [snap_up $x [expr {2 * $site_width}]]
set core_height [snap_up [expr {$core_width / $aspect}] $row_height]

set margin_x      [snap_up $::env(CORE_MARGIN_UM) $site_width]
set margin_y      [snap_up $::env(CORE_MARGIN_UM) $row_height]
set die_width     [expr {$core_width + 2 * $margin_x}]
set die_height    [expr {$core_height + 2 * $margin_y}]
set core_util     [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "floorplan: synthesised cell area   [format %10.0f $cell_area] um2"
puts "floorplan: macro area              [format %10.0f $macro_area] um2 ($bank_count macros)"
puts "floorplan: core at $::env(UTILISATION_PCT)%           [format %10.0f $core_area_target] um2,\
      width [format %.1f $width_target] um at $aspect:1"
puts "floorplan: macro row minimum       [format %10.1f $row_minimum] um\
      ($channel_count channels of $::env(MIN_CHANNEL_UM) um)"
puts "floorplan: die                     [format %.2f $die_width] x [format %.2f $die_height] um"
puts "floorplan: core                    [format %.2f $core_width] x [format %.2f $core_height] um"
puts "floorplan: channel width           [format %.2f $channel] um"
puts "floorplan: utilisation             [format %.1f $core_util]%"

if {$channel < $::env(MIN_CHANNEL_UM)} {
    error "floorplan: channel of $channel um is below $::env(MIN_CHANNEL_UM) um"
}

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Each macro is turned a quarter turn. R90 puts port 0 (write) on the east
# and south faces, MXR90 on the west and south faces, so even banks face
# their write port east and odd banks west. Channels then alternate write
# and read, and the two end channels are read channels.
#
# The macro's signal pins start on multiples of 0.68 um from its origin.
# Lifting the row to 0.15 um above a multiple of 0.68 um puts every pin
# centre on a met3 track (offset 0.34 um), which the met4 pins of the east
# and west faces are reached from.
set core_top   [expr {$margin_y + $core_height}]
set row_bottom [snap_down [expr {$core_top - $::env(NORTH_STRIP_UM) - $macro_height}] 0.68]
set row_bottom [expr {$row_bottom + 0.15}]

# The read address and select pins lie on the macros' north face. Global
# routing takes a pin in the gcell that holds its centre, and with the top
# edge 0.17 um above a gcell line that gcell lay wholly over the macro, so
# every such pin overflowed. The row moves by whole pin steps until the top
# edge stands 0.6 to 1.5 um above a line of the 6.9 um gcell grid (15 met2
# pitches).
set gcell [expr {15 * [[$tech findLayer met2] getPitchX] / double($dbu)}]
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
    set bottom [expr {$row_bottom + $step * 0.68}]
    set above  [expr {fmod($bottom + $macro_height, $gcell)}]
    if {$above >= 0.6 && $above <= 1.5} {
        break
    }
}
if {$above < 0.6 || $above > 1.5} {
    error "floorplan: no row position puts the macros' top edge 0.6 to 1.5 um above a gcell line"
}
set row_bottom $bottom
set row_top    [expr {$row_bottom + $macro_height}]
puts "floorplan: macro top edge          [format %.2f $above] um above a $gcell um gcell line"

puts "floorplan: macro row               y [format %.2f $row_bottom] to [format %.2f $row_top] um,\
      north strip [format %.2f [expr {$core_top - $row_top}]] um"

set macro_x {}
foreach entry $banks {
    lassign $entry bank inst
    set x [expr {$margin_x + [lindex $macro_offsets $bank]}]
    set orient [expr {$bank % 2 == 0 ? "R90" : "MXR90"}]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $row_bottom]
    $inst setPlacementStatus FIRM
    lappend macro_x $x
}

# Channel widths as placed, and the write and read ports that face them
set channels {}
set previous_east $margin_x
foreach entry $banks {
    lassign $entry bank inst
    set box [$inst getBBox]
    lappend channels [expr {([$box xMin] - [um $previous_east]) / double($dbu)}]
    set previous_east [expr {[$box xMax] / double($dbu)}]
}
lappend channels [expr {$margin_x + $core_width - $previous_east}]
puts "floorplan: channels as placed      [join [lmap width $channels {format %.2f $width}] {, }] um"

proc pin_centre {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

foreach entry $banks {
    lassign $entry bank inst
    set box [$inst getBBox]
    set west [expr {[$box xMin] / double($dbu)}]
    set east [expr {[$box xMax] / double($dbu)}]
    lassign [pin_centre $inst clk0] write_x write_y
    lassign [pin_centre $inst clk1] read_x read_y
    set write_face [expr {abs($write_x - $east) < abs($write_x - $west) ? "east" : "west"}]
    set read_face  [expr {abs($read_x - $east) < abs($read_x - $west) ? "east" : "west"}]
    set expected   [expr {$bank % 2 == 0 ? "east" : "west"}]
    puts "floorplan: bank $bank [$inst getOrient] x [format %8.2f $west] clk0 ($write_face)\
          [format %.2f $write_x] [format %.2f $write_y] clk1 ($read_face)\
          [format %.2f $read_x] [format %.2f $read_y]"
    if {$write_face ne $expected || $read_face eq $expected} {
        error "floorplan: bank $bank write port faces $write_face, expected $expected"
    }
}

# Halos
set halo $::env(MACRO_HALO_UM)
foreach entry $banks {
    set box [[lindex $entry 1] getBBox]
    create_blockage -region [list \
        [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# The channels carry the macros' own nets: 64 data nets a channel against
# about 80 vertical tracks after the routing adjustments. With logic in them
# the channels held up to 398 nets (run record "Macro row congestion"). Soft
# blockages over the channels and their mouths keep the global placer out,
# while legalisation can still place the buffers that repair puts on the
# SRAM pins' nets, within a few microns of the pins.
set mouth $::env(CHANNEL_MOUTH_UM)
foreach width $channels x [concat $macro_x [list [expr {$margin_x + $core_width}]]] {
    set west [expr {$x - $width}]
    create_blockage -region [list $west [expr {$row_bottom - $mouth}] $x [expr {min($row_top + $mouth, $core_top)}]] -soft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set h_layer $::env(PIN_LAYER_H)
set v_layer $::env(PIN_LAYER_V)
set h_pitch [expr {[[$tech findLayer $h_layer] getPitchY] / double($dbu)}]
set v_pitch [expr {[[$tech findLayer $v_layer] getPitchX] / double($dbu)}]
set h_offset 0.34
set v_offset 0.23
set pin_depth 1.0

proc west_pin {name y} {
    place_pin -pin_name $name -layer $::h_layer -location [list 0 $y] \
        -pin_size [list $::pin_depth 0.3] -force_to_die_boundary
}

proc north_pin {name x} {
    place_pin -pin_name $name -layer $::v_layer -location [list $x $::die_height] \
        -pin_size [list 0.28 $::pin_depth] -force_to_die_boundary
}

proc south_pin {name x} {
    place_pin -pin_name $name -layer $::v_layer -location [list $x 0] \
        -pin_size [list 0.28 $::pin_depth] -force_to_die_boundary
}

proc on_track {value pitch offset} {
    return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# Front end, west edge, lane by lane from the south
set lane_pins {}
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    foreach {bus width} {fe_data 24 fe_edge 24 fe_err 8 fe_pi_code 7 fe_thresh 18 fe_gain 5} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend lane_pins "$bus\[[expr {$lane * $width + $bit}]\]"
        }
    }
}
set fe_pitch [snap_down [expr {double($::env(FE_PIN_SPAN_UM)) / [llength $lane_pins]}] $h_pitch]
puts "floorplan: fe pin pitch            $fe_pitch um (track $h_pitch um)"
set y [on_track [expr {$margin_y + 2 * $row_height}] $h_pitch $h_offset]
foreach pin $lane_pins {
    west_pin $pin $y
    set y [expr {$y + $fe_pitch}]
}
puts "floorplan: fe pins                 [llength $lane_pins] on the west edge,\
      y [format %.2f [expr {$margin_y + 2 * $row_height}]] to [format %.2f $y] um"

# Fill bus, north edge, bits 32b to 32b+31 above bank b
foreach entry $banks x $macro_x {
    lassign $entry bank inst
    set step [on_track [expr {($macro_width - 40.0) / 32}] $v_pitch 0]
    for {set bit 0} {$bit < 32} {incr bit} {
        north_pin "fill_data\[[expr {32 * $bank + $bit}]\]" \
            [on_track [expr {$x + 20.0 + $bit * $step}] $v_pitch $v_offset]
    }
}
set middle [expr {$die_width / 2.0}]
north_pin lclk        [on_track $middle $v_pitch $v_offset]
north_pin fill_strobe [on_track [expr {$middle + 20 * $v_pitch}] $v_pitch $v_offset]

# South edge: clocks, test and resets at the middle, the ring to the east
set south_middle {rxclk_rst_n test_mode scan_en scan_clk lclk_rst_n}
south_pin rxclk [on_track $middle $v_pitch $v_offset]
set x [expr {$middle - 10 * $v_pitch}]
foreach pin $south_middle {
    south_pin $pin [on_track $x $v_pitch $v_offset]
    set x [expr {$x - 10 * $v_pitch}]
}
set x [expr {$margin_x + 0.80 * $core_width}]
foreach pin {cfg_clk cfg_rst_n ring_data_in ring_frame_in ring_data_out ring_frame_out} {
    south_pin $pin [on_track $x $v_pitch $v_offset]
    set x [expr {$x + 10 * $v_pitch}]
}

# Scan ports in pairs, spread along the south edge
set chains $::env(SCAN_CHAINS)
set span [expr {0.9 * $core_width}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$margin_x + 0.05 * $core_width + ($chain + 0.5) * $span / $chains}]
    if {abs($x - $middle) < 60} {
        set x [expr {$x + 60}]
    }
    south_pin "scan_in\[$chain\]"  [on_track $x $v_pitch $v_offset]
    south_pin "scan_out\[$chain\]" [on_track [expr {$x + 4 * $v_pitch}] $v_pitch $v_offset]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "floorplan: ports without a place: [lrange $unplaced 0 20]"
}

# ----------------------------------------------------------------------------
# Taps and scan flops
# ----------------------------------------------------------------------------

# Rows run through the channels, for the buffers in the face strips
tapcell -distance $::env(TAP_DISTANCE_UM) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(ENDCAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo \
    -row_min_width [expr {2 * $::env(TAP_DISTANCE_UM)}]

source flow/scan_replace.tcl

write_stage $::env(FLOORPLAN_ODB)
