# ============================================================================
# eco2_chains.tcl    Delay chains of the fill and fe outputs
# ============================================================================

# The fast corner alone, with the flow's constraints: the partners' trees
# as virtual clocks with the check's 0.05 ns and the flow's port hold
# margin as hold uncertainty. A chain cell may take a master of less delay
# only while its port keeps hold slack at or over zero there.
set_thread_count $::env(THREADS)
define_corners ff
read_liberty -corner ff $::env(FAST_LIB)
read_liberty -corner ff $::env(SRAM_LIB)
read_db $::env(ECO2_START)
read_spef -corner ff $::env(ECO2_SPEF_FF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [get_clocks {rxclk lclk cfg_clk}]
source eco/eco2_procs.tcl

set swaps [read_swaps $::env(ECO2_SWAPS_IN)]
apply_swaps $swaps

# Masters in order of least slow-corner delay per fast-corner delay given
# up, as measured in place of a dlygate4sd3_1 of chain fill_data[108]
# (run record "Power and area recovery")
set masters $::env(ECO2_CHAIN_MASTERS)

proc port_hold {port} {
    set end [lindex [find_timing_paths -to $port -path_delay min] 0]
    if {$end eq ""} {
        error "eco2: no hold path to [get_full_name $port]"
    }
    return [sta::time_sta_ui [$end slack]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Delay cells on the way back from the port, each feeding the next cell
# alone, through the port's own buffer. The hold repair put the buffer
# into the chain, ahead of its last cell.
proc chain_cells {port} {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set loads [llength [$net getITerms]]
    set cells {}
    while {$net ne "NULL" && [llength [$net getITerms]] == $loads} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[is_delay_cell [[$inst getMaster] getName]]} {
            lappend cells [$inst getName]
        } elseif {![string match "output*" [$inst getName]]} {
            break
        }
        set net [input_net $inst]
        set loads 2
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chains [dict create]
set stream [open $::env(ECO2_CHAIN_REPORT) w]
puts $stream "port cells hold_before_ns hold_after_ns masters"
foreach port [get_ports {fill_data* fill_strobe fe_pi_code* fe_thresh* fe_gain*}] {
    set cells [chain_cells $port]
    set before [port_hold $port]
    foreach master $masters {
        foreach name $cells {
            if {[dict exists $chains $name]} {
                continue
            }
            set inst [cell_named $name]
            set old [get_property $inst ref_name]
            replace_cell $inst $master
            if {[port_hold $port] >= 0} {
                dict set chains $name [list $old $master]
            } else {
                replace_cell $inst $old
            }
        }
    }
    set used [lmap name $cells { get_property [cell_named $name] ref_name }]
    puts $stream [format "%s %d %.4f %.4f %s" [get_full_name $port] [llength $cells] $before [port_hold $port] [join $used ,]]
}
close $stream

puts "eco2: [dict size $chains] chain cells take new masters"
write_swaps $chains $::env(ECO2_CHAINS_OUT)
