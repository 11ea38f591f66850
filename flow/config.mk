# ============================================================================
# config.mk    Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN                  =  iprx
export LANES                   ?= 4
export SCAN_CHAINS             ?= 16
export THREADS                 ?= 8

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

KIT_REF                        =  $(PDK_ROOT)/sky130A/libs.ref
KIT_CELLS                      =  $(KIT_REF)/sky130_fd_sc_hd
KIT_SRAM                       =  $(KIT_REF)/sky130_sram_macros
KIT_RULES                      =  $(PDK_ROOT)/sky130A/libs.tech/openlane

export SRAM_MASTER             =  sky130_sram_1kbyte_1rw1r_32x256_8
export TECH_LEF                =  $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF_KIT                   =  $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(KIT_CELLS)/lef/sky130_ef_sc_hd.lef
export SLOW_LIB                =  $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export TYPICAL_LIB             =  $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export FAST_LIB                =  $(KIT_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export CELL_GDS                =  $(KIT_CELLS)/gds/sky130_fd_sc_hd.gds
export SRAM_GDS                =  $(KIT_SRAM)/gds/$(SRAM_MASTER).gds
export LAYER_MAP               =  $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
SRAM_LEF_KIT                   =  $(KIT_SRAM)/lef/$(SRAM_MASTER).lef
SRAM_LIB_KIT                   =  $(KIT_SRAM)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
export RC_RULES_MAX            =  $(KIT_RULES)/rules.openrcx.sky130A.max.calibre
export RC_RULES_NOM            =  $(KIT_RULES)/rules.openrcx.sky130A.nom.calibre
export RC_RULES_MIN            =  $(KIT_RULES)/rules.openrcx.sky130A.min.calibre

# Run-time copies of the cell LEFs and the SRAM views, written by
# flow/make_views.py. The cell copies give an antenna diode's pin no gate
# area, which the kit's LEF does (flow/make_views.py, cell_lef).
export CELL_LEF                =  $(addprefix $(BUILD_DIR)/views/,$(notdir $(CELL_LEF_KIT)))
export SRAM_LEF                =  $(BUILD_DIR)/views/$(SRAM_MASTER).lef
export SRAM_LIB                =  $(BUILD_DIR)/views/$(SRAM_MASTER).lib
export LAYER_RC                =  $(BUILD_DIR)/views/layer_rc.tcl
export SRAM_ANTENNA_GATE_AREA  =  0.06
# Antenna areas of the SRAM's pins inside the macro (flow/sram_antenna.py)
SRAM_ANTENNA                   =  flow/sram_antenna.csv

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_PERIOD_PS         =  12121
export ABC_SCRIPT              =  flow/abc_delay.script
export ABC_DRIVER_CELL         =  sky130_fd_sc_hd__buf_1
export ABC_LOAD_FF             =  5
export TIE_HI                  =  sky130_fd_sc_hd__conb_1 HI
export TIE_LO                  =  sky130_fd_sc_hd__conb_1 LO
export PASS_BUFFER             =  sky130_fd_sc_hd__buf_4 A X
# and2_0 breaks the npc spacing rule where fill abuts it with a decap_12
export DONT_USE_CELLS          =  *probe* *lpflow* *sdf* *sedf* *edf* *dlygate* *dlymetal* *clkdlybuf* *dfbb* *dfsbp* *dfrbp* *dfxbp* *__and2_0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export UTILISATION_PCT         =  45
export ASPECT_RATIO            =  3
export CORE_MARGIN_UM          =  10.12
export NORTH_STRIP_UM          =  90
export MIN_CHANNEL_UM          =  40
export MACRO_HALO_UM           =  2.0
export CHANNEL_MOUTH_UM        =  20
# Strip beside each SRAM pin edge left open to placement in the channels
export CHANNEL_FACE_UM         =  10
export TAP_CELL                =  sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE_UM         =  14
export ENDCAP_CELL             =  sky130_fd_sc_hd__decap_3
export PIN_LAYER_H             =  met3
export PIN_LAYER_V             =  met2
export FE_PIN_SPAN_UM          =  500
export OCC_INSTANCES           =  u_occ_rx u_occ_l
export CLOCK_ROOTS             =  rxclk u_occ_rx lclk u_occ_l cfg_clk u_cfg_clk_mux

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export RAIL_WIDTH_UM           =  0.48
export M4_STRAP_WIDTH_UM       =  1.6
export M4_STRAP_PITCH_UM       =  27.14
# met4 straps stand this far from the SRAMs' east and west pin edges
export PIN_EDGE_KEEPOUT_UM     =  2.5
export M5_STRAP_WIDTH_UM       =  1.6
export M5_STRAP_PITCH_UM       =  27.2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           =  0.60
# These cells break the npc spacing rule beside some neighbours when abutted
export PADDED_CELLS            =  sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0
export PORT_BUFFER             =  sky130_fd_sc_hd__buf_4
export CLOCK_PORT_BUFFER       =  sky130_fd_sc_hd__clkbuf_8
export CLOCK_PORT_BUFFERED     =  rxclk lclk
export NORTH_STRIP_CELLS       =  u_fill/* u_store/g_bank*read_data* u_store/_*
export MAX_CHAIN_FLOPS         =  400
# Longest scan hop between two flops of a cluster (flow/scan_stitch.tcl).
# The lclk reset synchroniser and the 48 lclk flops south of the macro row
# lie 848 and 675 um from the nearest other lclk flop, so lclk has a bound
# of its own. The scan ports sit on the south edge and the chains start and
# end in their clusters, up to 1,110 um north and half the die's width
# along. The rxclk reset synchroniser, 400 um from the rest of its chain,
# is put first in it at 1,694 um from its port.
export SCAN_HOP_BOUND_UM       =  300
export SCAN_HOP_DOMAIN_BOUNDS  =  lclk=900
export SCAN_PORT_HOP_BOUND_UM  =  1800
export SYNC_FIRST_STAGES       =  */stage1* u_fill/write_caught*

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_BUFFERS             =  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_ROOT_BUFFER         =  sky130_fd_sc_hd__clkbuf_16
export RXCLK_INSERTION_NS      =  3.0
export LCLK_INSERTION_NS       =  3.5
export CLOCK_SKEW_NS           =  0.6
# Longest trunk wire that one clkbuf_16 drives, with its hub's drivers, to
# within the slew limit at ss (flow/5_cts.tcl)
export TRUNK_REPEAT_UM         =  2200
# Widest spread of a clock's sinks at placement estimates after the tree.
# Closure run 4's branches drifted apart by up to 0.26 ns (lclk) on the
# way to extracted parasitics, which leaves 0.09 ns of the 0.6 ns limit.
export CLOCK_BALANCE_WINDOW_NS =  0.25
export CLOCK_BALANCE_ROUNDS    =  10
# Latest leaf of each fast clock at placement estimates. These read about
# 10% over the extracted arrivals of the tree, but not of the root delay
# chain, whose wires are short, so the routed trees come to about 2.9 and
# 3.3 ns against the 3.0 and 3.5 ns limits.
export RXCLK_TREE_TARGET_NS    =  3.18
export LCLK_TREE_TARGET_NS     =  3.58
# Partners' trees at ss, and the share of them left at ff: the largest
# ff to ss delay ratio of clkbuf_2 to clkbuf_16 over their Liberty tables
export PARTNER_FE_TREE_NS      =  3.0
export PARTNER_LATCH_TREE_NS   =  3.5
export PARTNER_FAST_SHARE      =  0.40
# Extra hold that the flow asks at the port outputs against the partners'
# trees, above the check's own 0.05 ns (flow/iprx_flow.sdc)
export PORT_HOLD_MARGIN_NS     =  0.20
export HOLD_SDC                =  $(SHIFT_SDC)
export HOLD_MARGIN_NS          =  0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER       =  met1
export MAX_ROUTING_LAYER       =  met4
export MIN_CLOCK_LAYER         =  met3
export GR_ADJUST_MET1          =  0.45
export GR_ADJUST_MET2          =  0.1
export GR_ADJUST_MET3          =  0.1
export GR_ADJUST_MET4          =  0.0
export DROUTE_END_ITER         =  14
# A buf_4 drives about 650 um of average met1 to met4 wire to 0.6 ns at ss,
# the slew limit less the repair's 20% margin
export MAX_WIRE_LENGTH_UM      =  650
# Repeaters along a short net that the global route takes round a bank (the
# global-route stage; the in-place rounds put ANTENNA_BUFFER repeaters at
# the same spacing along a net with a miss that a later route takes round)
export DETOUR_BUFFER           =  sky130_fd_sc_hd__buf_4
export DETOUR_REPEAT_UM        =  400
export ANTENNA_MARGIN          =  30
export DIODE_CELL              =  sky130_fd_sc_hd__diode_2
# A buffer before a cell input that keeps an antenna miss on a net with
# diodes (flow/eco_procs.tcl, gate_diodes): 0.7425 um2 of gate
export ANTENNA_BUFFER          =  sky130_fd_sc_hd__buf_8
# Each ECO round routes again (5 to 25 min). The rounds stop as soon as
# nothing is left; run 2 still had 2 antenna nets after two rounds.
export ECO_ROUNDS              =  4
# In-place rounds after them (flow/6_2_size.sh): a driver with a slew miss
# takes at least 2 x its drive and at least SIZE_MIN_DRIVE, in a free place
# within SIZE_SEARCH_SITES sites and SIZE_SEARCH_ROWS rows
export SIZE_ROUNDS             =  3
export SIZE_MIN_DRIVE          =  4
export SIZE_SEARCH_SITES       =  60
export SIZE_SEARCH_ROWS        =  3
export SIZE_SPLIT_BUFFER       =  sky130_fd_sc_hd__buf_4
export FILL_CELLS              =  sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export DECAP_CELLS             =  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12
