# ============================================================================
# macro_edge.tcl    Placement blockage along the macros' north edges
# ============================================================================

source flow/common.tcl
read_db $::env(EDGE_IN_ODB)

# The gcell row that holds each macro's north edge keeps only a few tracks,
# since the macro takes most of it. The soft blockages of the channel
# mouths push the mouths' cells sideways into the rows just above the
# macros, whose pins then fall into that gcell row, and global routing
# overflowed there. The rows whose cells reach into it are blocked over
# each macro's width.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set halo  $::env(MACRO_HALO_UM)
set depth $::env(MACRO_EDGE_BLOCK_UM)

set blocked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set box  [$inst getBBox]
    set west [expr {[$box xMin] / double($dbu) - $halo}]
    set east [expr {[$box xMax] / double($dbu) + $halo}]
    set top  [expr {[$box yMax] / double($dbu)}]
    create_blockage -region [list $west $top $east [expr {$top + $depth}]]
    incr blocked
}
if {$blocked == 0} {
    error "macro_edge: no $::env(SRAM_MASTER) in $::env(EDGE_IN_ODB)"
}
puts "macro_edge: $blocked macros blocked $depth um above their north edges"

write_stage $::env(EDGE_OUT_ODB)
