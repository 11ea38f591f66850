# ============================================================================
# grade_area.tcl    Synthesised cell and macro area for the outline
# ============================================================================

# The sums are those of flow/2_floorplan.tcl, on the same views
source flow/common.tcl
read_physical_views
read_verilog $::env(AREA_NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $::env(SRAM_MASTER)} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set handle [open $::env(AREA_OUT).tmp w]
puts $handle [format "%.6f %.6f" $cell_area $macro_area]
close $handle
file rename -force $::env(AREA_OUT).tmp $::env(AREA_OUT)
puts "grade_area: $::env(AREA_NETLIST): cells [format %.3f $cell_area] um2, macros [format %.3f $macro_area] um2"
