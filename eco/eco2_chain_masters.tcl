# ============================================================================
# eco2_chain_masters.tcl    Delay of candidate masters in one chain
# ============================================================================

# One corner per session. The middle cell of fill_data[108]'s chain takes
# each candidate master in turn, and the port's arrival is read against the
# dlygate4sd3_1 that the hold repair placed there.
set corner $::env(ECO2_CORNER)
set_thread_count $::env(THREADS)
read_liberty [expr {$corner eq "ff" ? $::env(FAST_LIB) : $::env(SLOW_LIB)}]
read_liberty $::env(SRAM_LIB)
read_db $::env(ECO2_START)
read_spef $::env(ECO2_START_SPEF)/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set side [expr {$corner eq "ff" ? "min" : "max"}]
set port [get_ports {fill_data[108]}]
set cell [get_cells hold5324]
if {[get_property $cell ref_name] ne "sky130_fd_sc_hd__dlygate4sd3_1"} {
    error "eco2: hold5324 is [get_property $cell ref_name]"
}

proc arrival {} {
    global port side
    return [sta::time_sta_ui [[lindex [find_timing_paths -to $port -path_delay $side] 0] data_arrival_time]]
}

set base [arrival]
set stream [open $::env(ECO2_MASTERS_OUT) w]
foreach name {buf_1 buf_2 clkbuf_1 dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1 dlymetal6s2s_1 dlymetal6s4s_1
              dlymetal6s6s_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    replace_cell $cell sky130_fd_sc_hd__$name
    puts $stream [format "%s %s %.4f %.2f" $corner $name [expr {[arrival] - $base}] [expr {[$master getWidth] / 1000.0}]]
}
close $stream
