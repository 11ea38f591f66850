# ============================================================================
# 5_cts.tcl    Clock trunks, hubs and the tree below their taps
# ============================================================================

source flow/common.tcl
read_db $::env(PLACE_ODB)
set_cell_rules
load_parasitics
read_sdc $::env(FLOW_SDC)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# The root net of a clock is the output net of its OCC or clock mux with the
# most loads outside the root's own cells.
proc root_net {root} {
    set best ""
    set most 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "$root/*" [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            set loads 0
            foreach load [$net getITerms] {
                if {![string match "$root/*" [[$load getInst] getName]]} {
                    incr loads
                }
            }
            if {$loads > $most} {
                set most $loads
                set best $net
            }
        }
    }
    return $best
}

proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$input ne "NULL"} {
        [$inst findITerm A] connect $input
    }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

proc located {iterm} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$iterm getBBox]
    return [list $iterm \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc mean_position {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# A group of items, each {iterm x y} in um, is cut in two until it holds no
# more than most items and spans no more than span. The cut goes through
# the widest gap between items where that gap is wider than gap and leaves
# at least least items on each side, so that a bank's logic away from the
# rest gets a group of its own. Otherwise the group is halved across its
# longer side.
proc split_group {items most span {gap 1e9} {least 1}} {
    set count [llength $items]
    if {$count == 0} {
        return {}
    }
    set widest 0
    set cut    ""
    foreach index {1 2} {
        set sorted($index) [lsort -real -index $index $items]
        set low($index)    [lindex $sorted($index) 0 $index]
        set high($index)   [lindex $sorted($index) end $index]
        for {set i $least} {$i <= $count - $least} {incr i} {
            set width [expr {[lindex $sorted($index) $i $index] - [lindex $sorted($index) $i-1 $index]}]
            if {$width > $widest} {
                set widest $width
                set cut    [list $index $i]
            }
        }
    }
    if {$widest <= $gap} {
        set extent [expr {max($high(1) - $low(1), $high(2) - $low(2))}]
        if {$count < 2 || ($count <= $most && ($extent <= $span || $count < 2 * $least))} {
            return [list $items]
        }
        set index [expr {$high(1) - $low(1) >= $high(2) - $low(2) ? 1 : 2}]
        set cut   [list $index [expr {$count / 2}]]
    }
    lassign $cut index i
    return [concat [split_group [lrange $sorted($index) 0 $i-1] $most $span $gap $least] \
                   [split_group [lrange $sorted($index) $i end] $most $span $gap $least]]
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# Registers per leaf buffer, and per clock gate copy. A gate copy has only
# the sdlclkp_4's drive: one that reached 8 registers over 71 um came to
# 152 ps of clock slew at tt against 150 ps, so gate copies span 50 um.
set leaf_sinks    24
set leaf_span     120
set gate_sinks    8
set gate_span     50

# Leaves and gate copies per branch, each branch with its own driver at a
# hub
set branch_leaves 8
set branch_span   300

# Drivers per hub. Every hub is fed by a trunk buffer beside the OCC over
# one trunk wire, and the trunk buffers by one root buffer at the OCC mux.
# Driven by the mux2_2 itself, five trunk buffers took 0.65 ns.
set hub_drivers   8
set hub_span      800
set hub_gap       300

set buffer_16     sky130_fd_sc_hd__clkbuf_16

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that capture the front-end inputs or launch the front-end and
# fill outputs. They get leaves and branches of their own, which are later
# brought up to the partners' trees.
set port_registers [dict create]
foreach {direction ports} {
    from {fe_data* fe_edge* fe_err*}
    to   {fe_pi_code* fe_thresh* fe_gain*}
    to   {fill_data* fill_strobe}
} {
    set point [expr {$direction eq "from" ? "endpoint" : "startpoint"}]
    foreach end [find_timing_paths -$direction [get_ports $ports] -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $end $point]]]
        dict set port_registers [$inst getName] 1
    }
}
puts "trunk: [dict size $port_registers] port registers"

proc is_port_register {iterm} {
    return [dict exists $::port_registers [[$iterm getInst] getName]]
}

# ----------------------------------------------------------------------------
# Trunks and leaves
# ----------------------------------------------------------------------------

set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / $dbu}]

# Macro under a point, or an empty string
proc macro_at {x y} {
    foreach sram $::srams {
        set box  [$sram getBBox]
        set dbu  $::dbu
        if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
            return $sram
        }
    }
    return ""
}

# Middle of the channel west or east of a macro, whichever is nearer x.
# An outer macro's far side counts a channel of 40 um.
proc channel_beside {sram x} {
    set dbu  $::dbu
    set box  [$sram getBBox]
    set west [expr {[$box xMin] / double($dbu)}]
    set east [expr {[$box xMax] / double($dbu)}]
    set west_edge [expr {$west - 40.0}]
    set east_edge [expr {$east + 40.0}]
    foreach other $::srams {
        if {$other eq $sram} {
            continue
        }
        set other_box [$other getBBox]
        set other_west [expr {[$other_box xMin] / double($dbu)}]
        set other_east [expr {[$other_box xMax] / double($dbu)}]
        if {$other_east <= $west && $other_east > $west_edge} {
            set west_edge $other_east
        }
        if {$other_west >= $east && $other_west < $east_edge} {
            set east_edge $other_west
        }
    }
    set west_middle [expr {($west + $west_edge) / 2.0}]
    set east_middle [expr {($east + $east_edge) / 2.0}]
    return [expr {abs($x - $west_middle) <= abs($x - $east_middle) ? $west_middle : $east_middle}]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend srams $inst
    }
}
set trunk_nets {}
set leaf_cells   [dict create]
set trunks       {}
set drivers      {}
set port_drivers {}
set leaf_count 0
set gate_count 0
foreach root {u_occ_rx u_occ_l u_cfg_clk_mux} {
    set clock_net [root_net $root]
    set sinks [lmap iterm [$clock_net getITerms] {
        expr {[string match "$root/*" [[$iterm getInst] getName]] ? [continue] : $iterm}
    }]
    foreach iterm [$clock_net getITerms] {
        if {[string match "$root/*" [[$iterm getInst] getName]] && [$iterm isOutputSignal]} {
            lassign [located $iterm] - root_x root_y
        }
    }

    # Leaf buffers over the free registers, gathered into branches
    set leaves(port)  {}
    set leaves(other) {}
    set free(port)    {}
    set free(other)   {}
    foreach iterm $sinks {
        if {![string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend free([expr {[is_port_register $iterm] ? "port" : "other"}]) [located $iterm]
        }
    }
    foreach kind {port other} {
        foreach group [split_group $free($kind) $leaf_sinks $leaf_span] {
            lassign [mean_position $group] x y
            set name ${root}_leaf_$leaf_count
            set net  [clock_buffer $name $buffer_16 $x $y NULL]
            foreach sink $group {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
            lappend leaves($kind) [list [[$block findInst $name] findITerm A] $x $y]
            dict lappend leaf_cells $root $name
            incr leaf_count
        }
    }
    # A clock gate is copied once for each small group of its registers,
    # and each copy drives its group itself in place of a leaf buffer. The
    # builder's trees behind the gates were a level deeper than the free
    # branches and ended 0.5 ns late.
    foreach iterm $sinks {
        set gate [$iterm getInst]
        if {![string match *sdlclkp* [[$gate getMaster] getName]]} {
            continue
        }
        set gated(port)  {}
        set gated(other) {}
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend gated([expr {[is_port_register $load] ? "port" : "other"}]) [located $load]
            }
        }
        [$gate findITerm CLK] disconnect
        set groups {}
        set kinds  {}
        foreach kind {port other} {
            foreach group [split_group $gated($kind) $gate_sinks $gate_span] {
                lappend groups $group
                lappend kinds  $kind
            }
        }
        foreach group $groups kind $kinds {
            lassign [mean_position $group] x y
            if {$group eq [lindex $groups 0]} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] ${root}_gate_$gate_count]
                foreach pin {GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block ${root}_gate_${gate_count}_clock]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach sink $group {
                    [lindex $sink 0] disconnect
                    [lindex $sink 0] connect $net
                }
                incr gate_count
            }
            $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $copy setPlacementStatus PLACED
            lappend leaves($kind) [list [$copy findITerm CLK] $x $y]
            dict lappend leaf_cells $root [$copy getName]
        }
        puts "trunk: [$gate getName] [llength $gated(port)] port and [llength $gated(other)] other registers on [llength $groups] copies"
    }

    set heads {}
    foreach kind {port other} {
        foreach branch [split_group $leaves($kind) $branch_leaves $branch_span] {
            lappend heads [concat [list $branch] [mean_position $branch] $kind]
        }
    }
    puts "trunk: $root [llength $leaves(port)] port and [llength $leaves(other)] other leaves and gates in [llength $heads] branches"

    # A root buffer per hub beside the OCC drives the trunk wire to the hub,
    # where every branch has its driver. Driven from the OCC row itself, the
    # far lanes' drivers carried 0.5 pF of wire each.
    set inward  [expr {$root_y > $die_middle ? -1 : 1}]
    set root_net [clock_buffer ${root}_root $buffer_16 $root_x [expr {$root_y + 10 * $inward}] $clock_net]
    lappend trunk_nets $root_net
    set drive_y [expr {$root_y + 25 * $inward}]
    set hubs    [split_group $heads $hub_drivers $hub_span $hub_gap]
    set hub 0
    foreach region $hubs {
        lassign [mean_position $region] hub_x hub_y
        set trunk_x   [expr {$root_x + 12 * ($hub - ([llength $hubs] - 1) / 2.0)}]
        set trunk_net [clock_buffer ${root}_trunk_$hub $buffer_16 $trunk_x $drive_y $root_net]
        lappend trunk_nets $trunk_net

        # A trunk buffer drives its wire and the hub's drivers to within the
        # slew limit up to TRUNK_REPEAT_UM: the routed rxclk and lclk trunks
        # of up to 2,100 um met it, and cfg_clk's of 2,630 and 2,900 um, with
        # five clkbuf_16 each, reached 0.80 ns at ss. Longer trunks get
        # repeaters spaced evenly between the trunk buffer and the hub.
        set length  [expr {abs($hub_x - $trunk_x) + abs($hub_y - $drive_y)}]
        set repeats [expr {int(ceil($length / $::env(TRUNK_REPEAT_UM))) - 1}]
        for {set k 1} {$k <= $repeats} {incr k} {
            set share [expr {double($k) / ($repeats + 1)}]
            set x     [expr {$trunk_x + $share * ($hub_x - $trunk_x)}]
            set y     [expr {$drive_y + $share * ($hub_y - $drive_y)}]
            # A repeater whose share of the line falls on a macro goes to the
            # middle of the channel beside it, on the side nearer the line,
            # where the router takes the trunk past the macro row anyway
            set cover [macro_at $x $y]
            if {$cover ne ""} {
                set x [channel_beside $cover $x]
                puts "trunk: repeater $k of ${root}_trunk_$hub moved off [$cover getName] to [format {%.1f %.1f} $x $y]"
            }
            set cover [macro_at $x $y]
            if {$cover ne ""} {
                error "trunk: repeater $k of ${root}_trunk_$hub would lie on [$cover getName]"
            }
            set trunk_net [clock_buffer ${root}_trunk_${hub}_repeat_$k $buffer_16 $x $y $trunk_net]
            lappend trunk_nets $trunk_net
        }
        if {$repeats > 0} {
            puts "trunk: ${root}_trunk_$hub [format %.0f $length] um to its hub, $repeats repeaters"
        }

        set slot 0
        foreach head $region {
            set x     [expr {$hub_x + 12 * (($slot % 10) - 4.5)}]
            set y     [expr {$hub_y + 5.44 * ($slot / 10)}]
            set drive [clock_buffer ${root}_hub_${hub}_drive_$slot $buffer_16 $x $y $trunk_net]
            foreach leaf [lindex $head 0] {
                [lindex $leaf 0] connect $drive
            }
            lappend trunk_nets $drive
            dict lappend drivers ${root}_trunk_$hub ${root}_hub_${hub}_drive_$slot
            if {[lindex $head 3] eq "port"} {
                dict lappend port_drivers $root ${root}_hub_${hub}_drive_$slot
            }
            incr slot
        }
        dict lappend trunks $root ${root}_trunk_$hub
        puts "trunk: ${root}_trunk_$hub $slot drivers, hub at [format {%.0f %.0f} $hub_x $hub_y]"
        incr hub
    }
}
global_connect

# The trunk runs at double spacing on met3 and met4. Double width as well
# would add area capacitance to wires that already set the insertion delay.
create_ndr -name clock_trunk -spacing {met3:met4 0.6} -width {met3:met4 0.3}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

pad_cells
detailed_placement

# Port delays count from the mean clock arrival once the tree exists
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------

# The latest arrival at the leaves and gate copies behind a buffer, through
# trunk repeaters and hub drivers
proc latest_behind {buffer} {
    set latest 0.0
    foreach load [get_pins -of_objects [get_nets ${buffer}_clock] -filter "direction == input"] {
        set inst [get_cells -of_objects $load]
        set name [get_full_name $inst]
        if {[string match *_hub_*_drive_* $name] || [string match *_trunk_*_repeat_* $name]} {
            set arrival [latest_behind [get_full_name $inst]]
        } else {
            set output  [get_pins -of_objects $inst -filter "direction == output"]
            set arrival [get_property $output arrival_max_rise]
        }
        set latest [expr {max($latest, $arrival)}]
    }
    return $latest
}

# A clkbuf_2 ahead of a trunk buffer or a branch driver delays everything
# behind it by 0.2 to 0.4 ns, the more the slower its input. A buffer whose
# branches end more than pad_step ahead of the clock's latest leaf gets one
# in every round, first at the hubs and then at the branches, so that the
# near hubs come level with the far ones. At a step of 0.3 ns the padded
# branches overtook the latest by 0.1 ns.
set pad_cell  sky130_fd_sc_hd__clkbuf_2
set pad_step  0.42
set pad_count 0
foreach {level rounds} {trunk 3 drive 2} {
    for {set round 0} {$round < $rounds} {incr round} {
        set padded 0
        dict for {root names} $trunks {
            set latest 0.0
            foreach name $names {
                set behind($name) [latest_behind $name]
                set latest [expr {max($latest, $behind($name))}]
            }
            set candidates [expr {$level eq "trunk" ? $names : [concat {*}[lmap name $names {dict get $drivers $name}]]}]
            foreach name $candidates {
                set early [expr {$latest - [latest_behind $name]}]
                if {$early < $pad_step} {
                    continue
                }
                set inst  [$block findInst $name]
                set input [$inst findITerm A]
                set net   [$input getNet]
                lassign [$inst getLocation] x y
                $input disconnect
                $input connect [clock_buffer ${name}_pad_$pad_count $pad_cell \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.72}] $net]
                incr pad_count
                incr padded
            }
        }
        puts "padding: $padded [expr {$level eq "trunk" ? "trunk buffers" : "branch drivers"}] delayed in round $round"
        if {$padded == 0} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------------
# Port registers at the partners' trees
# ----------------------------------------------------------------------------

# A port register that launches ahead of its partner's tree loses hold at
# the partner, and the budgets count from the port registers' mean arrival,
# so the whole clock can be delayed at no cost to them. The port branches
# are first padded up to the clock's latest leaf. Then a chain ahead of the
# root buffer delays the whole clock until its latest leaf comes within a
# stage of the target. Each stage adds about 0.2 ns, and a stage is added
# only while a quarter more than the last one still fits.
proc latest_of {root} {
    set latest 0.0
    foreach name [dict get $::trunks $root] {
        set latest [expr {max($latest, [latest_behind $name])}]
    }
    return $latest
}

proc pad_input {name master offset} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set inst  [$block findInst $name]
    set input [$inst findITerm A]
    set net   [$input getNet]
    lassign [$inst getLocation] x y
    $input disconnect
    $input connect [clock_buffer ${name}_pad_$::pad_count $master \
        [expr {$x / double($dbu) + $offset}] [expr {$y / double($dbu) + 2.72}] $net]
    incr ::pad_count
}

# A clkbuf_1 ahead of a branch driver adds about 0.25 ns. Only branches at
# least that early get one, so that no port branch passes the mark: at a
# step of 0.15 ns the port registers ended up to 0.10 ns past the other
# sinks, and lclk's routed skew came to 0.617 ns. The hold that the port
# registers give up below the mark is padded on their data paths.
set port_cell sky130_fd_sc_hd__clkbuf_1
set port_step 0.25
# The mark is the latest of the other branches, taken once, since padded
# port branches that pass it would otherwise raise it round by round.
set marks [dict create]
dict for {root names} $port_drivers {
    set mark 0.0
    foreach trunk [dict get $trunks $root] {
        foreach name [dict get $drivers $trunk] {
            if {$name ni $names} {
                set mark [expr {max($mark, [latest_behind $name])}]
            }
        }
    }
    dict set marks $root $mark
    puts [format "padding: %s other branches end by %.3f ns" $root $mark]
}
for {set round 0} {$round < 3} {incr round} {
    set padded 0
    dict for {root names} $port_drivers {
        set latest [dict get $marks $root]
        foreach name $names {
            if {$latest - [latest_behind $name] >= $port_step} {
                pad_input $name $port_cell 0
                incr padded
            }
        }
    }
    puts "padding: $padded port branch drivers delayed in round $round"
    if {$padded == 0} {
        break
    }
    estimate_parasitics -placement
}

set delay_cell sky130_fd_sc_hd__clkbuf_8
foreach {root target} [list u_occ_rx $::env(RXCLK_TREE_TARGET_NS) u_occ_l $::env(LCLK_TREE_TARGET_NS)] {
    set latest [latest_of $root]
    set step   0.2
    set stages 0
    while {$latest + 1.25 * $step <= $target} {
        pad_input ${root}_root $delay_cell [expr {-6.0 * ($stages + 1)}]
        estimate_parasitics -placement
        set before $latest
        set latest [latest_of $root]
        set step   [expr {$latest - $before}]
        incr stages
    }
    puts [format "root delay: %s %d stages, latest leaf %.3f ns for a target of %.3f ns" \
        $root $stages $latest $target]
}
pad_cells
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# The padding above works a hub or a branch at a time, so that leaves and
# gate copies under one driver still spread by up to 0.2 ns, and a port
# branch can pass the others by 0.25 ns. Here every leaf and gate copy
# whose registers are clocked more than the window ahead of the clock's
# latest sink gets a buffer ahead of its clock input. The window leaves
# room for the drift from placement estimates to extracted parasitics,
# which in closure run 4 spread over 0.21 to 0.26 ns between branches of
# one clock.
proc leaf_arrival {name} {
    set cell   [get_cells $name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set latest 0.0
    set earliest 1e9
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set arrival [get_property $load arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "balance: no arrival at [get_full_name $load]"
        }
        set latest   [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    return [list $earliest $latest]
}

proc clock_spread {root} {
    set earliest 1e9
    set latest   0.0
    foreach name [dict get $::leaf_cells $root] {
        lassign [leaf_arrival $name] low high
        set earliest [expr {min($earliest, $low)}]
        set latest   [expr {max($latest, $high)}]
    }
    return [list $earliest $latest]
}

# Buffers by their own delay at ss ahead of a leaf's clock input, renewed
# each round from the median of the buffers placed so far. A buffer lands
# its leaf near the middle of the reach below the mark, which is each
# clock's latest sink before the balance. The reach is 0.05 ns short of
# the window, since the repair and legalisation after this move arrivals
# by a few picoseconds.
set balance_window $::env(CLOCK_BALANCE_WINDOW_NS)
set balance_reach  [expr {$balance_window - 0.05}]
set balance_delay  [dict create \
    sky130_fd_sc_hd__clkbuf_1  0.32 \
    sky130_fd_sc_hd__clkbuf_2  0.17 \
    sky130_fd_sc_hd__clkbuf_8  0.14]
set balance_marks  [dict create]
set balance_pads   [dict create]
set balance_banned [dict create]
set balance_count  0
dict for {root names} $leaf_cells {
    dict set balance_marks $root [lindex [clock_spread $root] 1]
}

proc balance_choice {name early} {
    set choice ""
    set best   1e9
    set banned [expr {[dict exists $::balance_banned $name] ? [dict get $::balance_banned $name] : {}}]
    dict for {master delay} $::balance_delay {
        set miss [expr {abs($early - $delay - $::balance_reach / 2.0)}]
        if {$master ni $banned && $delay < $early + 0.02 && $miss < $best} {
            set choice $master
            set best   $miss
        }
    }
    return $choice
}

# The delay that a buffer adds varies by up to 0.15 ns with its leaf and
# with the buffers placed beside it on the same branch. A leaf that ends
# more than 0.03 ns past the mark loses its last buffer, and that master
# is not tried on it again.
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set padded  0
    set removed 0
    dict for {root names} $leaf_cells {
        set mark [dict get $balance_marks $root]
        foreach name $names {
            lassign [leaf_arrival $name] - arrival
            set inst [$block findInst $name]

            # Past the mark
            if {$arrival > $mark + 0.03 && [dict exists $balance_pads $name]} {
                set pads  [dict get $balance_pads $name]
                set pad   [$block findInst [lindex $pads end]]
                set net   [[$pad findITerm A] getNet]
                set out   [[$pad findITerm X] getNet]
                dict lappend balance_banned $name [[$pad getMaster] getName]
                foreach load [$out getITerms] {
                    if {[$load isInputSignal]} {
                        $load disconnect
                        $load connect $net
                    }
                }
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $out
                if {[llength $pads] > 1} {
                    dict set balance_pads $name [lrange $pads 0 end-1]
                } else {
                    dict unset balance_pads $name
                }
                incr removed
                continue
            }

            # Early by more than the reach
            set early [expr {$mark - $arrival}]
            if {$early <= $balance_reach} {
                continue
            }
            set choice [balance_choice $name $early]
            if {$choice eq ""} {
                continue
            }
            set input [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
            set net   [$input getNet]
            lassign [$inst getLocation] x y
            set pad   ${name}_balance_$balance_count
            $input disconnect
            $input connect [clock_buffer $pad $choice \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.72}] $net]
            dict lappend balance_pads $name $pad
            incr balance_count
            incr padded
        }
    }
    puts "balance: $padded leaves delayed and $removed buffers taken out in round $round"
    if {$padded == 0 && $removed == 0} {
        break
    }
    pad_cells
    detailed_placement
    estimate_parasitics -placement

    set own [dict create]
    dict for {name pads} $balance_pads {
        foreach pad $pads {
            set cell [get_cells $pad]
            set delay [expr {[get_property [get_pins -of_objects $cell -filter "name == X"] arrival_max_rise] - \
                             [get_property [get_pins -of_objects $cell -filter "name == A"] arrival_max_rise]}]
            dict lappend own [get_property $cell ref_name] $delay
        }
    }
    dict for {master delays} $own {
        set sorted [lsort -real $delays]
        dict set balance_delay $master [lindex $sorted [expr {[llength $sorted] / 2}]]
        puts [format "balance: %s %.3f ns median over %d buffers" $master [dict get $balance_delay $master] [llength $sorted]]
    }
}

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Every gate copy loads its gate's enable net, which for the fill gate came
# to 5.6 ns late at the copies. Clock nets are left alone here.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2
pad_cells
detailed_placement

check_placement

# Spread of every clock's sinks against the window, on placement estimates
set over 0
dict for {root names} $leaf_cells {
    lassign [clock_spread $root] earliest latest
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$skew > $balance_window ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} {
        incr over
    }
    puts [format "balance: %-4s %-14s sinks %.3f to %.3f ns, skew %.3f ns (window %.3f ns)" \
        $verdict $root $earliest $latest $skew $balance_window]
    set ends [lsort -real -index 1 [lmap name $names {list $name [lindex [leaf_arrival $name] 1]}]]
    foreach end [list [lindex $ends 0] [lindex $ends end]] {
        set pads [expr {[dict exists $balance_pads [lindex $end 0]] ? [llength [dict get $balance_pads [lindex $end 0]]] : 0}]
        puts [format "balance:      %-40s latest sink %.3f ns, %d buffers ahead" {*}$end $pads]
    }
}
if {$over > 0} {
    error "balance: $over clocks spread wider than the window"
}
report_clock_skew -setup
report_clock_latency

write_stage $::env(CTS_TREE_ODB)
