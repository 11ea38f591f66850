# ============================================================================
# iprx_lane_fifo.sby    Equivalence of the grade's deskew FIFO read data
# ============================================================================

# GRADE_PROOF_FIFO names the FIFO under test and GRADE_PROOF_REFERENCE the
# copy of release 1.1's FIFO renamed to iprx_lane_fifo_1_1. The
# asynchronous reset is modelled by async2sync, so the pointers are cleared
# in the cycle that rst_n falls.

[options]
mode  prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top iprx_lane_fifo_check iprx_lane_fifo_1_1.sv iprx_lane_fifo.sv iprx_lane_fifo_check.sv
prep -top iprx_lane_fifo_check

[files]
iprx_lane_fifo_1_1.sv     $GRADE_PROOF_REFERENCE
iprx_lane_fifo.sv         $GRADE_PROOF_FIFO
iprx_lane_fifo_check.sv   grade/proof/iprx_lane_fifo_check.sv
