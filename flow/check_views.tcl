# ============================================================================
# check_views.tcl    Abstract and timing model read by OpenROAD
# ============================================================================

set lef   $::env(CHECK_LEF)
set model $::env(CHECK_LIB)

read_lef $::env(TECH_LEF)
read_lef $lef
read_liberty $model
read_verilog $::env(CHECK_TOP)
link_design iprx_top

# ----------------------------------------------------------------------------
# Pins of the abstract against the model
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster iprx]
if {$master eq "NULL"} {
    error "check_views: $lef holds no iprx"
}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    lappend lef_pins [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins "[$mterm getName] [$mterm getSigType]"
    }
}

# A bus is listed by its name and by its bits; the bits are compared
set names [lmap port [get_lib_pins */iprx/*] { get_name $port }]
set lib_pins [lmap name $names {
    expr {[lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name}
}]

set missing [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
set extra   [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
if {[llength $missing] || [llength $extra]} {
    error "check_views: pins only in the LEF: [lrange $missing 0 9], only in [file tail $model]: [lrange $extra 0 9]"
}
if {[llength $supply_pins] != 2} {
    error "check_views: the LEF has supply pins [list $supply_pins]"
}
puts "check_views: [llength $lef_pins] pins in the LEF and [file tail $model], supplies [join [lsort $supply_pins] {, }]"

# ----------------------------------------------------------------------------
# Block placed in a small floorplan
# ----------------------------------------------------------------------------

set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
initialize_floorplan -site unithd \
    -die_area  [list 0 0 [expr {$width + 200}] [expr {$height + 200}]] \
    -core_area [list 50 50 [expr {$width + 150}] [expr {$height + 150}]]

set inst [[ord::get_db_block] findInst u_iprx]
$inst setLocation [ord::microns_to_dbu 100] [ord::microns_to_dbu 100]
$inst setPlacementStatus FIRM
set box [$inst getBBox]
puts [format "check_views: u_iprx placed at (%.2f, %.2f) to (%.2f, %.2f) um" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]

# ----------------------------------------------------------------------------
# Paths into the block and out of it
# ----------------------------------------------------------------------------

# Every clock pin of the block has a clock, propagated through the model's
# clock tree arcs, and every other input and output has a budget against
# each clock, so that any arc of the mode's model is timed
set periods [dict create rxclk 12.121 lclk 15.151 cfg_clk 100.0 scan_clk 40.0]
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group rxclk -group lclk -group cfg_clk -group scan_clk

set data_inputs [lmap port [all_inputs] {
    expr {[get_name $port] in [dict keys $periods] ? [continue] : $port}
}]
foreach clock [dict keys $periods] {
    set_input_delay  1.0 -clock $clock -add_delay $data_inputs
    set_output_delay 1.0 -clock $clock -add_delay [all_outputs]
}
set_load 0.010 [all_outputs]

set checks {}
set outputs {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_check]} {
        lappend checks $end
    } elseif {[$end is_output_delay]} {
        lappend outputs $end
    }
}
if {![llength $checks] || ![llength $outputs]} {
    error "check_views: [file tail $model] gives [llength $checks] checks at u_iprx and [llength $outputs] timed outputs"
}

# The path ends are gone once report_checks runs, so their pins are named first
set check_pin  [get_full_name [[lindex $checks 0] pin]]
set output_pin [get_full_name [[lindex $outputs 0] pin]]
report_checks -to $check_pin -path_delay max -digits 3
report_checks -to $output_pin -path_delay max -digits 3
puts [format "check_views: %s read, %d pins with setup checks, %d outputs timed" \
    [file tail $model] [llength $checks] [llength $outputs]]
