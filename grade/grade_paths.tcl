# ============================================================================
# grade_paths.tcl    Setup slack by path class at ss
# ============================================================================

source flow/common.tcl
read_db $::env(PATHS_ODB)
set_cell_rules
load_parasitics

set propagated [expr {$::env(PATHS_CLOCKS) eq "propagated"}]
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}
set parasitics placement
if {[info exists ::env(PATHS_PARASITICS)]} {
    set parasitics $::env(PATHS_PARASITICS)
}
estimate_parasitics -$parasitics

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

set srams      [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"]
set gates      [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set rx_flops   [all_registers -clock rxclk -edge_triggered]
set rx_data    [all_registers -clock rxclk -edge_triggered -data_pins]
set occ_pattern "^([join $::env(OCC_INSTANCES) |])/"
set occ_data   {}
foreach pin [all_registers -data_pins] {
    if {[regexp $occ_pattern [get_full_name $pin]]} {
        lappend occ_data $pin
    }
}
if {![llength $occ_data]} {
    error "grade_paths: no OCC register pins under $::env(OCC_INSTANCES)"
}

proc sram_pins {pattern} {
    return [get_pins -of_objects $::srams -filter "name =~ $pattern"]
}

set classes [list \
    "unit to unit"      [list -from $rx_flops -to $rx_data] \
    "fe inputs"         [list -from [get_ports {fe_data* fe_edge* fe_err*}]] \
    "fe outputs"        [list -to [get_ports {fe_pi_code* fe_thresh* fe_gain*}]] \
    "sram address"      [list -to [sram_pins addr0*]] \
    "sram data"         [list -to [sram_pins din0*]] \
    "sram mask"         [list -to [sram_pins wmask0*]] \
    "sram enable"       [list -to [concat [sram_pins csb0] [sram_pins web0]]] \
    "clock gates"       [list -to [get_pins -of_objects $gates -filter "name == GATE"]] \
    "occ registers"     [list -to $occ_data] \
    "lclk"              [list -to [get_clocks lclk]] \
    "fill bus"          [list -to [get_ports {fill_data* fill_strobe}]]]

set handle [open $::env(PATHS_OUT) w]
puts $handle [format "%-14s %9s %10s  %s" class endpoints "worst_ns" "worst endpoint (start)"]
foreach {label filter} $classes {
    if {[catch {find_timing_paths {*}$filter -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack} ends]} {
        error "grade_paths: $label: $ends"
    }
    if {![llength $ends]} {
        puts $handle [format "%-14s %9d %10s  no paths" $label 0 -]
        continue
    }
    set worst [lindex $ends 0]
    puts $handle [format "%-14s %9d %10.3f  %s (%s)" $label [llength $ends] \
        [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]] [get_full_name [get_property $worst startpoint]]]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

puts $handle ""
puts $handle [format "%-4s %8s  %-8s  %s  ->  %s" rank "slack_ns" group start end]
set rank 0
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    if {[incr rank] > 20} {
        break
    }
    puts $handle [format "%-4d %8.3f  %-8s  %s  ->  %s" $rank [expr {[$path slack] * 1e9}] \
        [get_name [get_property $path endpoint_clock]] [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
}
close $handle

sta::redirect_file_begin $::env(PATHS_OUT).worst.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# The worst path of each unit-to-unit endpoint group that the plan names
sta::redirect_file_begin $::env(PATHS_OUT).units.rpt
foreach pattern {u_parser/u_crc/crc* u_parser/crc_errors* u_parser/header_errors* u_deskew/*} {
    set ends [get_pins -of_objects [get_cells -hierarchical $pattern] -filter "direction == input && name == D"]
    if {![llength $ends]} {
        error "grade_paths: no register data pins under $pattern"
    }
    report_checks -path_delay max -to $ends -fields {slew cap fanout} -digits 3
}
sta::redirect_file_end
