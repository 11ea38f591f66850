# ============================================================================
# 6_2_droute.tcl    Detailed routing of an ECO round, in a process of its own
# ============================================================================
#
# The router keeps its design in memory once it has read it. After it stops
# (DRT-1231) a second call in the same session routed on that stale copy and
# ended with 2,018 markers where the first pass had left 161, so every
# attempt starts in a fresh process from ECO_IN.

source flow/common.tcl
read_db $::env(ECO_IN)

detailed_route \
    -output_drc $::env(ECO_DRC_REPORT) \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1

write_stage $::env(ECO_OUT)
