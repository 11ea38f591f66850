# ============================================================================
# extract.tcl    Routed parasitics per corner
# ============================================================================

source flow/common.tcl
read_db $::env(EXTRACT_ODB)

foreach {corner rules} [list ss $::env(RC_RULES_MAX) tt $::env(RC_RULES_NOM) ff $::env(RC_RULES_MIN)] {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $::env(EXTRACT_DIR)/$corner.spef
}
