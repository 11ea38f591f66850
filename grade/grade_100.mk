# ============================================================================
# grade_100.mk    100 MHz speed grade on the base flow
# ============================================================================

GRADE100_RXCLK_NS   = 10.000
GRADE100_DIR        = build/iprx_100
GRADE100_CONFIG     = signoff/iprx_100.toml
GRADE100_DESIGN     = grade/design_iprx_100.json
# The grade's layout results (run record 'Speed grade 2.0') were made at
# eight threads; a run repeats exactly only at the same count, so it is pinned.
GRADE100_THREADS   ?= 8

GRADE100_RTL        = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE100_DESIGN)"))["files"]))')
GRADE100_PERIOD_PS  = $(shell $(PYTHON) -c 'print(round($(GRADE100_RXCLK_NS) * 1000))')
GRADE100_REPORTS    = $(GRADE100_DIR)/reports
GRADE100_LOGS       = $(GRADE100_DIR)/logs
GRADE100_OPENROAD   = $(OPENROAD) -exit -no_init -no_splash -threads $(GRADE100_THREADS)
GRADE100_PYTHON     = $(OPENROAD) -python -exit -no_splash
GRADE100_VIEWS      = SRAM_LEF=$(GRADE100_DIR)/views/$(SRAM_MASTER).lef SRAM_LIB=$(GRADE100_DIR)/views/$(SRAM_MASTER).lib \
                      LAYER_RC=$(GRADE100_DIR)/views/layer_rc.tcl \
                      CELL_LEF="$(addprefix $(GRADE100_DIR)/views/,$(notdir $(CELL_LEF_KIT)))"

# Release 1.1 keeps the die, macros and pins of 1.0
GRADE100_OUTLINE    = build/iprx/2_floorplan.odb
GRADE100_OUTLINE_11 = build/iprx_eco1/7_final.odb


.PHONY: grade100-groute grade100-route grade100-eco grade100-final grade100-build grade100-release-excerpts
.PHONY: grade100 grade100-src grade100-sdc grade100-synth grade100-floorplan grade100-pdn grade100-gplace \
        grade100-place grade100-cts grade100-timing grade100-timing-place grade100-timing-cts \
        grade100-timing-4_place grade100-timing-5_cts grade100-hold grade100-hold-4_place grade100-hold-5_cts \
        grade100-outline grade100-outline-test grade100-sdc-test grade100-clocks grade100-utilisation \
        grade100-ports grade100-image grade100-early grade100-paths grade100-spares grade100-floorplan-check grade100-spare-test

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

GRADE100_SDC_DIR    = $(GRADE100_DIR)/constraints
GRADE100_BASE_SDC   = constraints/iprx_common.sdc constraints/iprx_crossings.sdc constraints/iprx_func.sdc \
                      constraints/iprx_shift.sdc constraints/iprx_capture.sdc flow/iprx_flow.sdc
GRADE100_SDC        = $(addprefix $(GRADE100_SDC_DIR)/,$(notdir $(GRADE100_BASE_SDC)))

# The sign-off configuration and the design file repeat the period, and
# no SDC is written unless they agree with the setting above
$(GRADE100_SDC) &: $(GRADE100_BASE_SDC) grade/grade_sdc.py $(GRADE100_CONFIG) $(GRADE100_DESIGN)
	$(PYTHON) grade/grade_sdc.py --period $(GRADE100_RXCLK_NS) --out $(GRADE100_SDC_DIR) \
	    --config $(GRADE100_CONFIG) --design $(GRADE100_DESIGN) $(GRADE100_BASE_SDC)

grade100-sdc: $(GRADE100_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Every stage is the base flow's own rule, in a sub-make on the grade's
# folder, sources, synthesis period, constraints and outline setting
GRADE100_UTILISATION = $(GRADE100_DIR)/utilisation_pct.txt

GRADE100_MAKE       = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE100_DIR) THREADS=$(GRADE100_THREADS) \
                      RTL_FILES="$(GRADE100_RTL)" SYNTH_PERIOD_PS=$(GRADE100_PERIOD_PS) \
                      FUNC_SDC=$(GRADE100_SDC_DIR)/iprx_func.sdc SHIFT_SDC=$(GRADE100_SDC_DIR)/iprx_shift.sdc \
                      CAPTURE_SDC=$(GRADE100_SDC_DIR)/iprx_capture.sdc FLOW_SDC=$(GRADE100_SDC_DIR)/iprx_flow.sdc \
                      SDC_FILES="$(sort $(wildcard constraints/*.sdc) $(GRADE100_SDC))"
GRADE100_MAKE_PLACED = $(GRADE100_MAKE) UTILISATION_PCT=$$(cat $(GRADE100_UTILISATION))

# The copy follows the content of release 1.1's sources and the grade's
# modules, so a changed module of grade/rtl reaches synthesis
grade100-src:
	$(MAKE) --no-print-directory grade100-rtl

grade100-synth: grade100-src $(GRADE100_SDC)
	$(GRADE100_MAKE) synth

# 2_floorplan.tcl sizes the core from the cell area at UTILISATION_PCT. The
# grade's setting scales 1.0's by the ratio of the two areas, so the width
# target and with it the die are those of 1.0. The 1.0 netlist is read but
# not named as a prerequisite, so that no grade target can start a 1.0 stage.
$(GRADE100_DIR)/area_1.0.txt: grade/grade_area.tcl $(COMMON_TCL)
	test -f build/iprx/1_synth.v
	mkdir -p $(GRADE100_LOGS)
	$(GRADE100_VIEWS) AREA_NETLIST=build/iprx/1_synth.v AREA_OUT=$@ \
	    $(GRADE100_OPENROAD) grade/grade_area.tcl > $(GRADE100_LOGS)/area_1.0.log 2>&1
	tail -n 1 $(GRADE100_LOGS)/area_1.0.log

$(GRADE100_DIR)/area_grade.txt: $(GRADE100_DIR)/1_synth.v grade/grade_area.tcl $(COMMON_TCL)
	$(GRADE100_VIEWS) AREA_NETLIST=$(GRADE100_DIR)/1_synth.v AREA_OUT=$@ \
	    $(GRADE100_OPENROAD) grade/grade_area.tcl > $(GRADE100_LOGS)/area_grade.log 2>&1
	tail -n 1 $(GRADE100_LOGS)/area_grade.log

$(GRADE100_UTILISATION): $(GRADE100_DIR)/area_1.0.txt $(GRADE100_DIR)/area_grade.txt
	awk -v pct=$(UTILISATION_PCT) 'FNR == 1 { area[++files] = $$1 + $$2 } \
	    END { if (files != 2 || area[1] <= 0 || area[2] <= 0) exit 1; printf "%.9f\n", pct * area[2] / area[1] }' \
	    $(GRADE100_DIR)/area_1.0.txt $(GRADE100_DIR)/area_grade.txt > $@.tmp
	mv $@.tmp $@
	@echo "grade100: UTILISATION_PCT $$(cat $@) for the width target of 1.0 at $(UTILISATION_PCT)"

grade100-floorplan: grade100-synth
	$(MAKE) --no-print-directory $(GRADE100_UTILISATION)
	$(GRADE100_MAKE_PLACED) floorplan
	$(MAKE) --no-print-directory grade100-outline GRADE100_OUTLINE_STAGES=2_floorplan

grade100-pdn: grade100-floorplan
	$(GRADE100_MAKE_PLACED) pdn

grade100-gplace: grade100-pdn
	$(GRADE100_MAKE_PLACED) gplace

grade100-place: grade100-gplace
	$(GRADE100_MAKE_PLACED) place

# The tree and its hold repair, as the base flow's cts target
grade100-cts: grade100-place
	$(GRADE100_MAKE_PLACED) cts

# Routing and finishing, as the base flow's stages
grade100-groute: grade100-cts
	$(GRADE100_MAKE_PLACED) groute

grade100-route: grade100-groute
	$(GRADE100_MAKE_PLACED) route

grade100-eco: grade100-route
	$(GRADE100_MAKE_PLACED) eco

grade100-final: grade100-eco
	$(GRADE100_MAKE_PLACED) final

grade100: grade100-cts
	$(MAKE) -k --no-print-directory grade100-timing grade100-hold grade100-paths grade100-outline grade100-clocks \
	    grade100-spares grade100-floorplan-check grade100-utilisation grade100-ports grade100-image grade100-early

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Detailed placement reads the groups' database in place of the global
# placement. The variable is private, so that the stages ahead of it still
# write and read their own files.
GRADE100_SPARES_ODB    = $(GRADE100_DIR)/4_1_spares.odb
GRADE100_SPARES_REPORT = $(GRADE100_REPORTS)/4_1_spares.csv

# Each group holds these gates, one scan flop and one tie cell. The groups
# take about 1% of the cell area, split among the domains by register
# count, and each flop stays where its domain's registers lie: rxclk within
# 2.0 mm of its pin in a straight line (1.85 mm as built in 1.0).
export SPARE_CELLS              = sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_4 \
                                  sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 \
                                  sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__mux2_2
export SPARE_FLOP               = sky130_fd_sc_hd__sdfrtp_1
export SPARE_AREA_PCT           = 1.0
export SPARE_AREA_TOLERANCE_PCT = 0.2
export SPARE_DOMAINS            = rxclk lclk cfg_clk
export SPARE_REGIONS            = rxclk=south,write lclk=north,read cfg_clk=south
export SPARE_REACH_UM           = rxclk=2000
export SPARE_REACH_METRIC       = straight
export SPARE_NEAR_UM            = 50
export SPARE_NEAR_MIN           = 4
export SPARE_SEARCH_UM          = 40
GRADE100_SPARE_SETTINGS         = SPARE_CELLS SPARE_FLOP SPARE_AREA_PCT SPARE_AREA_TOLERANCE_PCT SPARE_DOMAINS \
                                  SPARE_REGIONS SPARE_REACH_UM SPARE_REACH_METRIC SPARE_NEAR_UM SPARE_NEAR_MIN SPARE_SEARCH_UM

ifeq ($(BUILD_DIR),$(GRADE100_DIR))
ifneq ($(wildcard grade/spare_cells.tcl),)

$(GRADE100_DIR)/4_1_spares.inputs.sha: FORCE
	@$(STAMP) $@ --files $(wildcard grade/spare_cells.tcl grade/spare_regions.tcl) $(COMMON_TCL) $(SDC_FILES) \
	    --settings $(GRADE100_SPARE_SETTINGS) TIE_HI TIE_LO DONT_USE_CELLS CLOCK_ROOTS TAP_CELL ENDCAP_CELL FILL_CELLS \
	    DECAP_CELLS MACRO_HALO_UM PADDED_CELLS NORTH_STRIP_CELLS CHANNEL_FACE_UM CHANNEL_MOUTH_UM SRAM_MASTER TOOL_VERSIONS

$(GRADE100_SPARES_ODB): $(GRADE100_DIR)/4_1_spares.inputs.sha $(GPLACE_ODB)
	SPARE_IN_ODB=$(GPLACE_ODB) SPARE_OUT_ODB=$@ SPARE_REPORT=$(GRADE100_SPARES_REPORT) \
	    $(OPENROAD_RUN) grade/spare_cells.tcl 2>&1 | tee $(LOG_DIR)/4_1_spares.log
	test -f $@

$(PLACE_ODB): $(GRADE100_SPARES_ODB)
# The base flow's channel clearing keeps every cell on a net that touches
# an SRAM, the supplies included, so after the spare step connects the
# supplies it moves nothing. The grade clears the channels again with the
# supplies left out, ahead of detailed placement.
GRADE100_EDGE_ODB     = $(GRADE100_DIR)/3_1_edge.odb
# Rows within this distance of the macros' north edges: cells in them have
# pins in the gcell row of the edge
export MACRO_EDGE_BLOCK_UM = 7.63

$(GRADE100_DIR)/3_1_edge.inputs.sha: FORCE
	@$(STAMP) $@ --files grade/macro_edge.tcl $(COMMON_TCL) --settings MACRO_EDGE_BLOCK_UM MACRO_HALO_UM DECAP_CELLS SRAM_MASTER TOOL_VERSIONS

$(GRADE100_EDGE_ODB): $(GRADE100_DIR)/3_1_edge.inputs.sha $(PDN_ODB)
	EDGE_IN_ODB=$(PDN_ODB) EDGE_OUT_ODB=$@ $(OPENROAD_RUN) grade/macro_edge.tcl 2>&1 | tee $(LOG_DIR)/3_1_edge.log
	test -f $@

# The cfg_clk and lclk reset synchronisers beside their domains' flops
# (grade/sync_place.tcl): cfg_clk's beside the ring node's flops south of
# bank 1, lclk's in the north strip above bank 3, where its domain lies
GRADE100_SYNC_ODB     = $(GRADE100_DIR)/3_2_syncs.odb
export SYNC_PLACES ?= u_reset_cfg 640 190 u_reset_l 1700 1160

$(GRADE100_DIR)/3_2_syncs.inputs.sha: FORCE
	@$(STAMP) $@ --files grade/sync_place.tcl $(COMMON_TCL) --settings SYNC_PLACES TOOL_VERSIONS

$(GRADE100_SYNC_ODB): $(GRADE100_DIR)/3_2_syncs.inputs.sha $(GRADE100_EDGE_ODB)
	SYNC_IN_ODB=$(GRADE100_EDGE_ODB) SYNC_OUT_ODB=$@ $(OPENROAD_RUN) grade/sync_place.tcl 2>&1 | tee $(LOG_DIR)/3_2_syncs.log
	test -f $@

$(GPLACE_ODB): $(GRADE100_SYNC_ODB)
$(GPLACE_ODB): private PDN_ODB = $(GRADE100_SYNC_ODB)

GRADE100_CHANNELS_ODB = $(GRADE100_DIR)/4_1_channels.odb
# Three rows beyond each end of the channels
export CHANNEL_CLEAR_UM = 8.16
# The fill's index cells of the north strip between x 470 and 610 um are
# spread over 440 to 720 um before detailed placement. Without it the
# first routed layout had 48% cell density in x 470 to 540 um (release
# 1.0: 38%) and every router marker, DRC error and LVS short of its
# sign-off lay there; with it detailed routing ended with 155 markers, all
# at the SRAM pin landings (run record 'Speed grade 2.0', section 9).
export STRIP_SPREAD_UM ?= 470 610 440 720
GRADE100_TRIM_ODB     = $(GRADE100_DIR)/5_1_trim.odb

$(GRADE100_DIR)/4_1_channels.inputs.sha: FORCE
	@$(STAMP) $@ --files grade/channel_clear.tcl $(COMMON_TCL) --settings CHANNEL_CLEAR_UM STRIP_SPREAD_UM NORTH_STRIP_CELLS SRAM_MASTER TOOL_VERSIONS

$(GRADE100_CHANNELS_ODB): $(GRADE100_DIR)/4_1_channels.inputs.sha $(GRADE100_SPARES_ODB)
	CHANNEL_IN_ODB=$(GRADE100_SPARES_ODB) CHANNEL_OUT_ODB=$@ \
	    $(OPENROAD_RUN) grade/channel_clear.tcl 2>&1 | tee $(LOG_DIR)/4_1_channels.log
	test -f $@

$(PLACE_ODB): $(GRADE100_CHANNELS_ODB)
$(PLACE_ODB): private GPLACE_ODB = $(GRADE100_CHANNELS_ODB)

# The base tree adds root delay stages up to its placement-estimate target,
# which left lclk one stage over the routed cap. The grade takes stages off
# next to the root while the latest sink, spare flops counted, is past the
# cap.
$(GRADE100_DIR)/5_1_trim.inputs.sha: FORCE
	@$(STAMP) $@ --files grade/tree_trim.tcl $(COMMON_TCL) $(SDC_FILES) \
	    --settings RXCLK_INSERTION_NS LCLK_INSERTION_NS OCC_INSTANCES SRAM_MASTER MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	    MIN_CLOCK_LAYER TOOL_VERSIONS

$(GRADE100_TRIM_ODB): $(GRADE100_DIR)/5_1_trim.inputs.sha $(CTS_TREE_ODB)
	TRIM_IN_ODB=$(CTS_TREE_ODB) TRIM_OUT_ODB=$@ $(OPENROAD_RUN) grade/tree_trim.tcl 2>&1 | tee $(LOG_DIR)/5_1_trim.log
	test -f $@

$(CTS_ODB): $(GRADE100_TRIM_ODB)
$(CTS_ODB): private CTS_TREE_ODB = $(GRADE100_TRIM_ODB)

# The last routing fix after the repair rounds: a buffer before each scan
# input that keeps an antenna miss, and no diode on the SRAM output nets
# (grade/route_fix.sh)
GRADE100_FIX_ODB = $(GRADE100_DIR)/6_2_fix.odb

# The stage's lists of hold pins, scan moves and scan detours, empty unless
# a release sets them.
#
# Release 2.0's routed layout has two scan hops over their bounds, which
# the stage mends:
# * chain 12 (rxclk, 300 um): from u_store/write_data[1][63] (scan_in's
#   first flop) to u_deskew/g_lane[2].u_fifo/entry[3][8], 300.5 um pin to
#   pin after the hold repair's legalisation (289.2 um at placement).
#   u_deskew/g_lane[2].u_fifo/entry[3][13] follows the first flop instead:
#   294.0 um to it, and no other hop of the chain grows past that.
# * chain 2 (lclk, 900 um): from u_fill/overruns[4] (north strip) to
#   u_bridge_l_cfg/held[25] south of the macro row, 1,329.9 um through the
#   repeaters of the functional net l_overruns[4], which the global route
#   takes round bank 0 (662.2 um direct). The hop gets buffers of its own
#   through the channel with the shortest path.
ifeq ($(GRADE100_DIR),build/iprx_100)
FIX_SCAN_MOVES   ?= u_deskew/g_lane[2].u_fifo/entry[3][13]_reg>u_store/write_data[1][63]_reg
FIX_SCAN_DETOURS ?= u_bridge_l_cfg/held[25]_reg/SCD
endif
export FIX_HOLD_PINS    ?=
export FIX_SCAN_MOVES   ?=
export FIX_SCAN_DETOURS ?=

$(GRADE100_DIR)/6_2_fix.inputs.sha: FORCE
	@$(STAMP) $@ --files grade/route_fix.sh grade/route_fix.tcl flow/6_2_check.tcl flow/6_2_droute.tcl flow/6_2_unblock.tcl \
	    flow/6_2_access.py flow/eco_procs.tcl $(COMMON_TCL) $(SDC_FILES) \
	    --settings PARTNER_FE_TREE_NS PARTNER_LATCH_TREE_NS PARTNER_FAST_SHARE PORT_HOLD_MARGIN_NS MIN_ROUTING_LAYER \
	    MAX_ROUTING_LAYER MIN_CLOCK_LAYER DROUTE_END_ITER RC_RULES_MAX DIODE_CELL SRAM_MASTER CHANNEL_FACE_UM \
	    CHANNEL_MOUTH_UM PADDED_CELLS NORTH_STRIP_CELLS FILL_CELLS DECAP_CELLS FIX_HOLD_PINS FIX_SCAN_MOVES \
	    FIX_SCAN_DETOURS TOOL_VERSIONS

$(GRADE100_FIX_ODB): $(GRADE100_DIR)/6_2_fix.inputs.sha $(ECO_ODB)
	FIX_IN_ODB=$(ECO_ODB) FIX_OUT_ODB=$@ OPENROAD_RUN="$(OPENROAD_RUN)" \
	    OPENROAD_PYTHON="$(OPENROAD) -python -exit -no_splash" bash grade/route_fix.sh 2>&1 | tee $(LOG_DIR)/6_2_fix.log
	test -f $@

$(SIZE_ODB): $(GRADE100_FIX_ODB)
$(SIZE_ODB): private ECO_ODB = $(GRADE100_FIX_ODB)

endif
endif

# Every group on the placed database and after the trial tree, each flop
# in its domain's region and, after the tree, on a leaf of its own clock
grade100-spares:
	@status=0; \
	$(GRADE100_VIEWS) SPARE_CHECK_ODB=$(GRADE100_DIR)/4_place.odb SPARE_REPORT=$(GRADE100_SPARES_REPORT) \
	    $(GRADE100_OPENROAD) grade/spare_check.tcl > $(GRADE100_REPORTS)/4_place_spares.txt 2>&1 || status=1; \
	tail -n 3 $(GRADE100_REPORTS)/4_place_spares.txt; \
	$(GRADE100_VIEWS) SPARE_CHECK_ODB=$(GRADE100_DIR)/5_cts.odb SPARE_REPORT=$(GRADE100_SPARES_REPORT) \
	    SPARE_CHECK_TREE=1 SPARE_CHECK_SINKS=$(GRADE100_REPORTS)/5_cts_sinks.txt \
	    $(GRADE100_OPENROAD) grade/spare_check.tcl > $(GRADE100_REPORTS)/5_cts_spares.txt 2>&1 || status=1; \
	tail -n 3 $(GRADE100_REPORTS)/5_cts_spares.txt; \
	exit $$status

# The groups and their check on 1.0's global placement, good and bad cases
grade100-spare-test: $(GPLACE_ODB)
	SPARE_TEST_IN=$(GPLACE_ODB) SPARE_TEST_DIR=build/spares/test THREADS=$(GRADE100_THREADS) bash grade/test_spare_cells.sh

# The floorplan rules on the placed database, with the spare flops off the
# scan chains
grade100-floorplan-check:
	$(GRADE100_PYTHON) flow/check_floorplan.py --odb $(GRADE100_DIR)/4_place.odb --chains $(GRADE100_DIR)/scan_chains.txt \
	    --netlist-stat $(GRADE100_REPORTS)/1_synth_stat.json --spares $(GRADE100_SPARES_REPORT) \
	    2>&1 | tee $(GRADE100_REPORTS)/check_floorplan_placed.txt

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Setup and hold at ss by the base flow's rules, with the grade's period
# for the placement target
GRADE100_CHECK_TIMING = $(PYTHON) flow/check_timing.py --period rxclk=$(GRADE100_RXCLK_NS)

# $(1) stage, $(2) clocks
define grade100_timing_rule
grade100-timing-$(1):
	$$(GRADE100_MAKE_PLACED) $$(foreach mode,$$(TIMING_MODES),$$(GRADE100_REPORTS)/$(1)_timing/$$(mode).done)
	$$(GRADE100_CHECK_TIMING) $$(GRADE100_REPORTS)/$(1)_timing $$(TIMING_MODES) \
	    2>&1 | tee $$(GRADE100_REPORTS)/$(1)_timing/summary.txt

# Hold at ff, one mode a session
$$(GRADE100_REPORTS)/$(1)_ff/%.done: $$(GRADE100_DIR)/$(1).odb grade/grade_hold.tcl $$(GRADE100_SDC)
	mkdir -p $$(@D)
	$$(GRADE100_VIEWS) TIMING_ODB=$$< MODE=$$* MODE_SDC=$$(GRADE100_SDC_DIR)/iprx_$$*.sdc TIMING_DIR=$$(@D) \
	    TIMING_CLOCKS=$(2) TIMING_PARASITICS=$(3) THREADS=$$(GRADE100_THREADS) \
	    $$(GRADE100_OPENROAD) grade/grade_hold.tcl 2>&1 | tee $$(@D)/$$*.log
	touch $$@

grade100-hold-$(1): $$(foreach mode,$$(TIMING_MODES),$$(GRADE100_REPORTS)/$(1)_ff/$$(mode).done)
	$$(GRADE100_CHECK_TIMING) $$(GRADE100_REPORTS)/$(1)_ff $$(TIMING_MODES) \
	    2>&1 | tee $$(GRADE100_REPORTS)/$(1)_ff/summary.txt
endef

$(eval $(call grade100_timing_rule,4_place,ideal,placement))
$(eval $(call grade100_timing_rule,5_cts,propagated,placement))

# Hold at ff on the global routes, after the repair of the routing stage
grade100-hold-6_1_groute: $(foreach mode,$(TIMING_MODES),$(GRADE100_REPORTS)/6_1_groute_ff/$(mode).done)
	$(GRADE100_CHECK_TIMING) $(GRADE100_REPORTS)/6_1_groute_ff $(TIMING_MODES) \
	    2>&1 | tee $(GRADE100_REPORTS)/6_1_groute_ff/summary.txt

$(GRADE100_REPORTS)/6_1_groute_ff/%.done: $(GRADE100_DIR)/6_1_groute.odb grade/grade_hold.tcl $(GRADE100_SDC)
	mkdir -p $(@D)
	$(GRADE100_VIEWS) TIMING_ODB=$< MODE=$* MODE_SDC=$(GRADE100_SDC_DIR)/iprx_$*.sdc TIMING_DIR=$(@D) \
	    TIMING_CLOCKS=propagated TIMING_PARASITICS=global_routing THREADS=$(GRADE100_THREADS) \
	    $(GRADE100_OPENROAD) grade/grade_hold.tcl 2>&1 | tee $(@D)/$*.log
	touch $@

grade100-timing-place: grade100-timing-4_place
grade100-timing-cts:   grade100-timing-5_cts

grade100-timing:
	$(MAKE) -k --no-print-directory grade100-timing-4_place grade100-timing-5_cts

# Slack by path class and the worst paths, in func at ss
$(GRADE100_REPORTS)/%_paths.txt: $(GRADE100_DIR)/%.odb grade/grade_paths.tcl $(GRADE100_SDC)
	$(GRADE100_VIEWS) PATHS_ODB=$< PATHS_SDC=$(GRADE100_SDC_DIR)/iprx_func.sdc PATHS_OUT=$@.tmp THREADS=$(GRADE100_THREADS) \
	    PATHS_CLOCKS=$(if $(filter 4_place,$*),ideal,propagated) \
	    PATHS_PARASITICS=$(if $(filter 6_1_groute,$*),global_routing,placement) \
	    $(GRADE100_OPENROAD) grade/grade_paths.tcl > $(GRADE100_LOGS)/$*_paths.log 2>&1
	mv $@.tmp $@
	mv $@.tmp.worst.rpt $@.worst.rpt
	mv $@.tmp.units.rpt $@.units.rpt

grade100-paths: $(GRADE100_REPORTS)/4_place_paths.txt $(GRADE100_REPORTS)/5_cts_paths.txt
	cat $^

grade100-hold:
	$(MAKE) -k --no-print-directory grade100-hold-4_place grade100-hold-5_cts

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The floorplan against 1.0's, the placed and tree databases against the
# final database of 1.1, which adds the supply pins
GRADE100_OUTLINE_STAGES ?= 2_floorplan 4_place 5_cts

grade100-outline:
	@status=0; \
	for stage in $(GRADE100_OUTLINE_STAGES); do \
	    reference=$(GRADE100_OUTLINE_11); \
	    [ $$stage = 2_floorplan ] && reference=$(GRADE100_OUTLINE); \
	    $(GRADE100_PYTHON) grade/grade_outline.py --odb $(GRADE100_DIR)/$$stage.odb --reference $$reference \
	        --csv $(GRADE100_REPORTS)/$${stage}_pins.csv > $(GRADE100_REPORTS)/$${stage}_outline.txt 2>&1 || status=1; \
	    grep -v ORD-0039 $(GRADE100_REPORTS)/$${stage}_outline.txt; \
	done; \
	exit $$status

# One pin of the checked database moved by a track, which the check must fail
grade100-outline-test:
	@if $(GRADE100_PYTHON) grade/grade_outline.py --odb $(GRADE100_DIR)/2_floorplan.odb \
	        --reference $(GRADE100_OUTLINE) --move-pin 'fe_data[0]' 2>&1 | grep -v ORD-0039; then \
	    echo "grade100-outline-test: FAIL, a moved pin passed"; exit 1; \
	fi; \
	echo "grade100-outline-test: the moved pin failed the check"

# ----------------------------------------------------------------------------
# Constraint generation test
# ----------------------------------------------------------------------------

# A base SDC with one more rxclk figure in a form the generator does not
# know, and a configuration whose shift-mode rxclk is another grade's
GRADE100_TEST_DIR      = $(GRADE100_DIR)/sdc_test
GRADE100_TEST_RXCLK_NS = 12.121

grade100-sdc-test:
	rm -rf $(GRADE100_TEST_DIR)
	mkdir -p $(GRADE100_TEST_DIR)/base
	cp constraints/iprx_func.sdc $(GRADE100_TEST_DIR)/base/
	echo 'set_max_delay 12.121 -from [get_ports lclk_rst_n] -to [get_clocks rxclk]' >> $(GRADE100_TEST_DIR)/base/iprx_func.sdc
	sed 's/^period_ns      = $(GRADE100_RXCLK_NS:.000=.0)$$/period_ns      = $(GRADE100_TEST_RXCLK_NS)/' $(GRADE100_CONFIG) > $(GRADE100_TEST_DIR)/base/iprx_100.toml
	@status=0; \
	if $(PYTHON) grade/grade_sdc.py --period $(GRADE100_RXCLK_NS) --out $(GRADE100_TEST_DIR)/out \
	        $(GRADE100_TEST_DIR)/base/iprx_func.sdc; then \
	    echo "grade100-sdc-test: FAIL, the unknown figure passed"; status=1; \
	fi; \
	if $(PYTHON) grade/grade_sdc.py --period $(GRADE100_RXCLK_NS) \
	        --config $(GRADE100_TEST_DIR)/base/iprx_100.toml --design $(GRADE100_DESIGN); then \
	    echo "grade100-sdc-test: FAIL, the base period in the configuration passed"; status=1; \
	fi; \
	if ! $(PYTHON) grade/grade_sdc.py --period $(GRADE100_RXCLK_NS) --out $(GRADE100_TEST_DIR)/good \
	        --config $(GRADE100_CONFIG) --design $(GRADE100_DESIGN) $(GRADE100_BASE_SDC) > /dev/null; then \
	    echo "grade100-sdc-test: FAIL, the base SDCs did not pass"; status=1; \
	fi; \
	[ $$status -eq 0 ] && echo "grade100-sdc-test: both bad inputs failed, the base SDCs passed"; \
	exit $$status

# ----------------------------------------------------------------------------
# Clocks, utilisation, ports, picture, early sign-off
# ----------------------------------------------------------------------------

# Insertion delay and skew at ss, on placement estimates. Before the tree
# the figures are those of the unbuffered clock nets, so only the trial
# tree is held to the limits.
grade100-clocks:
	-$(GRADE100_VIEWS) CLOCK_ODB=$(GRADE100_DIR)/4_place.odb CLOCK_REPORT=$(GRADE100_REPORTS)/4_place_sinks.txt \
	    FUNC_SDC=$(GRADE100_SDC_DIR)/iprx_func.sdc $(GRADE100_OPENROAD) flow/clock_report.tcl 2>&1 \
	    | tee $(GRADE100_REPORTS)/4_place_clocks.txt
	$(GRADE100_VIEWS) CLOCK_ODB=$(GRADE100_DIR)/5_cts.odb CLOCK_REPORT=$(GRADE100_REPORTS)/5_cts_sinks.txt \
	    FUNC_SDC=$(GRADE100_SDC_DIR)/iprx_func.sdc $(GRADE100_OPENROAD) flow/clock_report.tcl 2>&1 \
	    | tee $(GRADE100_REPORTS)/5_cts_clocks.txt

grade100-utilisation:
	$(GRADE100_MAKE_PLACED) check-utilisation

# The partners' trees against the trial tree, on placement estimates. The
# check runs each corner in a session of its own, where the views' corner
# names are unknown, so each session takes its corner's rules alone.
GRADE100_PORT_CORNERS = slow=ss fast=ff

grade100-ports:
	@( status=0; \
	for entry in $(GRADE100_PORT_CORNERS); do \
	    corner=$${entry%=*}; rules=$${entry#*=}; \
	    sed -n "s/ -corner $$rules / /p" $(GRADE100_DIR)/views/layer_rc.tcl > $(GRADE100_DIR)/views/layer_rc_$$rules.tcl; \
	    [ -s $(GRADE100_DIR)/views/layer_rc_$$rules.tcl ] || { echo "grade100-ports: no $$rules rules"; status=1; continue; }; \
	    PORT_CORNER=$$corner PORT_DB=$(GRADE100_DIR)/5_cts.odb PORT_SDC=$(GRADE100_SDC_DIR)/iprx_func.sdc \
	        PORT_LAYER_RC=$(GRADE100_DIR)/views/layer_rc_$$rules.tcl SRAM_LIB=$(GRADE100_DIR)/views/$(SRAM_MASTER).lib \
	        $(OPENROAD) -no_init -no_splash -exit constraints/port_external.tcl > $(GRADE100_LOGS)/port_external_$$corner.log 2>&1 \
	        || status=1; \
	    grep -v "^OpenROAD\|^Features\|^This program\|^Components" $(GRADE100_LOGS)/port_external_$$corner.log; \
	done; \
	echo "port_external: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status ) | tee $(GRADE100_REPORTS)/5_cts_port_external.txt

grade100-image:
	klayout -zz -r flow/layout_image.py -rd def=$(GRADE100_DIR)/4_place.def -rd png=$(GRADE100_DIR)/placement.png \
	    -rd lefs="$(CELL_LEF) $(GRADE100_DIR)/views/$(SRAM_MASTER).lef" -rd width=1600

grade100-early: $(GRADE100_SDC)
	$(SIGNOFF) run $(GRADE100_CONFIG) --early $(GRADE100_DIR)/4_place.odb -j $(GRADE100_THREADS) \
	    --out $(GRADE100_DIR)/signoff_early 2>&1 | tee $(GRADE100_DIR)/signoff_early.log

# ----------------------------------------------------------------------------
# Mapping trial
# ----------------------------------------------------------------------------

# The base script maps for least delay and never reads the target that
# SYNTH_PERIOD_PS gives, so the grade's netlist equals 1.1's. This trial
# maps with the period as ABC's delay target, in a folder of its own, up to
# the trial tree and its timing.
GRADE100_MAP_DIR    = build/iprx_100_map
GRADE100_MAP_SCRIPT = $(GRADE100_MAP_DIR)/abc_target.script

grade100-map-trial:
	mkdir -p $(GRADE100_MAP_DIR)
	sed -e 's/^map -B 0.9$$/map -D $(GRADE100_PERIOD_PS) -B 0.9/' -e 's/^upsize -c$$/upsize -c -D $(GRADE100_PERIOD_PS)/' \
	    -e 's/^dnsize -c$$/dnsize -c -D $(GRADE100_PERIOD_PS)/' flow/abc_delay.script > $(GRADE100_MAP_SCRIPT).tmp
	test $$(grep -c -- '-D $(GRADE100_PERIOD_PS)' $(GRADE100_MAP_SCRIPT).tmp) -eq 3
	cmp -s $(GRADE100_MAP_SCRIPT).tmp $(GRADE100_MAP_SCRIPT) || mv $(GRADE100_MAP_SCRIPT).tmp $(GRADE100_MAP_SCRIPT)
	rm -f $(GRADE100_MAP_SCRIPT).tmp
	$(MAKE) --no-print-directory grade100-cts GRADE100_DIR=$(GRADE100_MAP_DIR) ABC_SCRIPT=$(GRADE100_MAP_SCRIPT)
	$(MAKE) -k --no-print-directory grade100-timing-5_cts grade100-paths grade100-clocks grade100-utilisation \
	    GRADE100_DIR=$(GRADE100_MAP_DIR) ABC_SCRIPT=$(GRADE100_MAP_SCRIPT)

# ----------------------------------------------------------------------------
# Run record excerpts
# ----------------------------------------------------------------------------

GRADE100_EXCERPT       = runs/speed_grade_trial_paths.txt
GRADE100_EXCERPT_IMAGE = runs/speed_grade_placement.png

grade100-excerpts: $(GRADE100_REPORTS)/4_place_paths.txt $(GRADE100_REPORTS)/5_cts_paths.txt
	test -f $(GRADE100_REPORTS)/5_cts_paths.txt.units.rpt
	{ echo "# Generated by 'make grade100-excerpts' from the reports of grade/grade_paths.tcl in $(GRADE100_DIR). Do not edit."; \
	  echo; echo "==== placement, ideal clocks, func at ss ===="; cat $(GRADE100_REPORTS)/4_place_paths.txt; \
	  echo; echo "==== trial tree, propagated clocks, func at ss ===="; cat $(GRADE100_REPORTS)/5_cts_paths.txt; \
	  echo; echo "==== trial tree: worst path to the CRC, the error counters and the deskew FIFOs ===="; \
	  cat $(GRADE100_REPORTS)/5_cts_paths.txt.units.rpt; \
	  echo; echo "==== trial tree: insertion and skew (flow/clock_report.tcl, placement parasitics) ===="; \
	  grep "^clock_report:" $(GRADE100_REPORTS)/5_cts_clocks.txt; } > $(GRADE100_EXCERPT)
	cp $(GRADE100_DIR)/placement.png $(GRADE100_EXCERPT_IMAGE)

# Release 2.0: the retimed FIFO's paths at placement, after the tree and on
# the global routes, beside the trial's in runs/speed_grade_trial_paths.txt
GRADE100_RELEASE_EXCERPT = runs/speed_grade_release_paths.txt

grade100-release-excerpts: $(GRADE100_REPORTS)/4_place_paths.txt $(GRADE100_REPORTS)/5_cts_paths.txt \
        $(GRADE100_REPORTS)/6_1_groute_paths.txt
	test -f $(GRADE100_REPORTS)/4_place_paths.txt.units.rpt
	{ echo "# Generated by 'make grade100-release-excerpts' from the reports of grade/grade_paths.tcl in $(GRADE100_DIR). Do not edit."; \
	  for stage in 4_place 5_cts 6_1_groute; do \
	      echo; echo "==== $$stage, func at ss ===="; cat $(GRADE100_REPORTS)/$${stage}_paths.txt; \
	  done; \
	  echo; echo "==== placement: worst path to the CRC, the error counters and the deskew FIFOs ===="; \
	  cat $(GRADE100_REPORTS)/4_place_paths.txt.units.rpt; \
	  echo; echo "==== tree: insertion and skew (flow/clock_report.tcl, placement parasitics) ===="; \
	  grep "^clock_report:" $(GRADE100_REPORTS)/5_cts_clocks.txt; \
	  echo; echo "==== global route: hold at ff ===="; cat $(GRADE100_REPORTS)/6_1_groute_ff/summary.txt; } > $(GRADE100_RELEASE_EXCERPT)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The grade's lock, design and bench, the FIFO proof and its faulty copies,
# the constraint generator and spare tests, the grade placed with 1.0's
# outline and pins, and its constraints held to the locked limits
ci-grade: $(GPLACE_ODB)
	$(MAKE) --no-print-directory grade100-rtl grade100-sdc
	$(SIGNOFF) run $(GRADE100_CONFIG) --only lock,design,bench -j $(THREADS) --out $(CI_DIR)/grade100
	$(MAKE) --no-print-directory grade100-fifo-proof
	$(MAKE) --no-print-directory grade100-fifo-proof-faults
	$(MAKE) --no-print-directory grade100-sdc-test
	$(MAKE) --no-print-directory grade100-spare-test
	$(MAKE) --no-print-directory grade100-place GRADE100_THREADS=$(THREADS)
	$(MAKE) --no-print-directory grade100-outline GRADE100_OUTLINE_STAGES=2_floorplan
	$(MAKE) --no-print-directory grade100-outline-test
	$(MAKE) --no-print-directory grade100-early GRADE100_THREADS=$(THREADS)

# ----------------------------------------------------------------------------
# Sources, proof and bench runs of the grade
# ----------------------------------------------------------------------------

include grade/grade_src.mk

# ----------------------------------------------------------------------------
# Own sign-off steps and hand-off views
# ----------------------------------------------------------------------------

# The layout is built at the head of the grade's group in make signoff
grade100-build:
	$(MAKE) --no-print-directory grade100-final

include grade/grade_signoff.mk
