# ============================================================================
# 7_finish.tcl    Supply connection and final views
# ============================================================================

source flow/common.tcl
read_db $::env(PATCH_ODB)
set_cell_rules

global_connect
check_placement

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Router rules on the finished wiring, for the run records
drt::check_drc -output_file $::env(BUILD_DIR)/reports/7_final_drc.rpt

write_stage $::env(FINAL_ODB)
write_def $::env(BUILD_DIR)/7_final.def
write_verilog $::env(BUILD_DIR)/7_final.v
