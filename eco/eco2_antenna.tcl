# ============================================================================
# eco2_antenna.tcl    Antenna ratios of the 1.1 database
# ============================================================================

# The database is left unchanged. A swapped master's pins lie elsewhere in
# the cell, so on 1.1's wires the checker would find no wire on them and
# leave the swapped gates out (4,836 nets read without a pin on the third
# plan). eco2_antenna.py scales these ratios by each swap's gate area.
read_db $::env(ECO2_START)
check_antennas -verbose -report_file $::env(ECO2_ANTENNA_REPORT)
