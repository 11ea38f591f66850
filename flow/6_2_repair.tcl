# ============================================================================
# 6_2_repair.tcl    One antenna repair round on the routed database
# ============================================================================
#
# Reads ECO_IN, counts the antenna nets into ECO_COUNT and, where there are
# any and ECO_REPAIR is 1, repairs them: diodes in room left by the fill,
# the wires of every net within reach of a new or moved cell taken up, the
# guides of those nets routed again. Writes ECO_OUT for the router step.

source flow/common.tcl
read_db $::env(ECO_IN)
set_cell_rules
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
pad_cells
source flow/eco_procs.tcl

set round $::env(ECO_ROUND)
set count [check_antennas -report_file $::env(BUILD_DIR)/reports/6_2_antenna_$round.rpt]
set file [open $::env(ECO_COUNT) w]
puts $file $count
close $file
puts "eco: round $round finds $count antenna nets"
if {$count == 0 || !$::env(ECO_REPAIR)} {
    exit 0
}

# The repair after global routing sees only the guides. Detailed routing
# lengthens some nets past the ratio, so each round repairs the routed wires.
remove_fillers
set before [cell_places]
global_route -start_incremental
repair_antennas -iterations 1 -ratio_margin 20
detailed_placement
check_placement
set nets [nets_near [changed_cells $before] 3.0]
destroy_wires $nets
puts "eco: [llength $nets] nets rerouted in round $round"
global_route -end_incremental
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

write_stage $::env(ECO_OUT)
