# ============================================================================
# 7_finish.tcl    Supply connection and final views
# ============================================================================

source flow/common.tcl
read_db $::env(PATCH_ODB)
set_cell_rules

global_connect
check_placement

# The met4 strips beside the SRAM pin edges only steered the router. They
# come out here, so that the final database holds the macros' own
# obstructions alone.
set block   [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "met4"} {
        continue
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
            continue
        }
        set bounds [$inst getBBox]
        if {[$box xMin] >= [$bounds xMin] && [$box xMax] <= [$bounds xMax]
                && [$box yMin] >= [$bounds yMin] && [$box yMax] <= [$bounds yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
            break
        }
    }
}
puts "finish: $removed met4 strips removed"

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Router rules on the finished wiring, for the run records
drt::check_drc -output_file $::env(BUILD_DIR)/reports/7_final_drc.rpt

write_stage $::env(FINAL_ODB)
write_def $::env(BUILD_DIR)/7_final.def
write_verilog $::env(BUILD_DIR)/7_final.v
