# ============================================================================
# Makefile    IPRX implementation flow
# ============================================================================

export BUILD_DIR ?= build/iprx
include flow/config.mk

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export TMPDIR  ?= /tmp
PYTHON         ?= python3
YOSYS          ?= yosys
OPENROAD       ?= openroad
OPENROAD_RUN    = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)
STAMP           = $(PYTHON) flow/stamp.py
LOG_DIR         = $(BUILD_DIR)/logs
REPORT_DIR      = $(BUILD_DIR)/reports

export RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export FUNC_SDC     ?= constraints/iprx_func.sdc
export SHIFT_SDC    ?= constraints/iprx_shift.sdc
export CAPTURE_SDC  ?= constraints/iprx_capture.sdc
export FLOW_SDC      = flow/iprx_flow.sdc

export SYNTH_NETLIST = $(BUILD_DIR)/1_synth.v
export FLOORPLAN_ODB = $(BUILD_DIR)/2_floorplan.odb
export PDN_ODB       = $(BUILD_DIR)/3_pdn.odb
export GPLACE_ODB    = $(BUILD_DIR)/4_1_gplace.odb
export PLACE_ODB     = $(BUILD_DIR)/4_place.odb
export CTS_TREE_ODB  = $(BUILD_DIR)/5_1_cts.odb
export CTS_ODB       = $(BUILD_DIR)/5_cts.odb
export GROUTE_ODB    = $(BUILD_DIR)/6_1_groute.odb
export ROUTE_ODB     = $(BUILD_DIR)/6_route.odb
export ECO_ODB       = $(BUILD_DIR)/6_2_eco.odb
export SIZE_ODB      = $(BUILD_DIR)/6_2_size.odb
export PATCH_ODB     = $(BUILD_DIR)/6_3_patch.odb
export FINAL_ODB     = $(BUILD_DIR)/7_final.odb
export FINAL_GDS     = $(BUILD_DIR)/7_final.gds
export SCAN_CHAIN_LIST = $(BUILD_DIR)/scan_chains.txt

# Tool versions are part of every stamp
export TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null)

COMMON_TCL      = flow/common.tcl
SDC_FILES       = $(sort $(wildcard constraints/*.sdc) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)) $(FLOW_SDC)
VIEWS           = $(SRAM_LEF) $(SRAM_LIB) $(LAYER_RC) $(CELL_LEF)

.PHONY: all synth synth-lanes floorplan pdn gplace place cts groute route eco final \
        views ci-flow check-utilisation check-floorplan check-clocks \
        check-timing timing-place timing-cts check-floorplan-placed check-clocks-routed check-ports-external \
        check-sram-nets check-scan-hops report-scan-hops report-clock-branches report-clock-branches-routed report-clock-drift \
        handoff image clean-flow FORCE

# The default builds through the trial clock tree and runs every report on
# it. Routing and the final views are built by 'make final'.
all: cts
	$(MAKE) -k --no-print-directory timing-place timing-cts check-floorplan-placed check-clocks

synth:     $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
pdn:       $(PDN_ODB)
gplace:    $(GPLACE_ODB)
place:     $(PLACE_ODB)
cts:       $(CTS_ODB)
groute:    $(GROUTE_ODB)
route:     $(ROUTE_ODB)
eco:       $(ECO_ODB)
final:     $(FINAL_GDS)
views:     $(VIEWS)
image:     runs/placement.png

# ----------------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------------

$(BUILD_DIR)/0.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/make_views.py $(SRAM_LEF_KIT) $(SRAM_LIB_KIT) $(CELL_LEF_KIT) $(SRAM_ANTENNA) \
	    $(RC_RULES_MAX) $(RC_RULES_NOM) $(RC_RULES_MIN) \
	    --settings SRAM_ANTENNA_GATE_AREA

$(VIEWS) &: $(BUILD_DIR)/0.inputs.sha
	mkdir -p $(BUILD_DIR)/views
	$(PYTHON) flow/make_views.py \
	    --sram-lef $(SRAM_LEF_KIT) $(SRAM_LEF) --gate-area $(SRAM_ANTENNA_GATE_AREA) --sram-antenna $(SRAM_ANTENNA) \
	    $(foreach lef,$(CELL_LEF_KIT),--cell-lef $(lef) $(BUILD_DIR)/views/$(notdir $(lef))) \
	    --sram-lib $(SRAM_LIB_KIT) $(SRAM_LIB) \
	    --layer-rc $(LAYER_RC) --corner ss $(RC_RULES_MAX) \
	    --corner tt $(RC_RULES_NOM) --corner ff $(RC_RULES_MIN)

# The SRAM pins' antenna areas, measured on the macro's GDS; the check
# fails unless the committed table equals a fresh measurement
check-sram-antenna:
	$(PYTHON) flow/sram_antenna.py --gds $(SRAM_GDS) --tech-lef $(TECH_LEF) --check $(SRAM_ANTENNA)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD_DIR)/1.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/1_synth.tcl flow/abc_delay.script flow/synth_report.py \
	    design.json $(RTL_FILES) \
	    --settings LANES SCAN_CHAINS SYNTH_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF \
	    TIE_HI TIE_LO PASS_BUFFER DONT_USE_CELLS SLOW_LIB TOOL_VERSIONS RTL_FILES

$(SYNTH_NETLIST): $(BUILD_DIR)/1.inputs.sha $(SRAM_LIB)
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(YOSYS) -c flow/1_synth.tcl -l $(LOG_DIR)/1_synth.log > /dev/null
	$(PYTHON) flow/synth_report.py $(REPORT_DIR)/1_synth_stat.json \
	    --lanes $(LANES) --macro-lib $(SRAM_LIB) | tee $(REPORT_DIR)/1_synth_summary.txt

# Cell counts at other lane counts, for sizing
synth-lanes: $(SYNTH_NETLIST)
	for lanes in 5 6; do \
	    $(MAKE) --no-print-directory synth LANES=$$lanes \
	        BUILD_DIR=build/flow_scratch/lanes$$lanes || exit 1; \
	done
	cat $(REPORT_DIR)/1_synth_summary.txt \
	    build/flow_scratch/lanes5/reports/1_synth_summary.txt \
	    build/flow_scratch/lanes6/reports/1_synth_summary.txt \
	    | tee $(REPORT_DIR)/1_synth_lanes.txt

# ----------------------------------------------------------------------------
# Floorplan, power grid, placement
# ----------------------------------------------------------------------------

$(BUILD_DIR)/2.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/2_floorplan.tcl flow/scan_replace.tcl $(COMMON_TCL) \
	    --settings UTILISATION_PCT ASPECT_RATIO CORE_MARGIN_UM NORTH_STRIP_UM \
	    MIN_CHANNEL_UM MACRO_HALO_UM TAP_CELL TAP_DISTANCE_UM ENDCAP_CELL \
	    PIN_LAYER_H PIN_LAYER_V FE_PIN_SPAN_UM OCC_INSTANCES \
	    CHANNEL_MOUTH_UM TOOL_VERSIONS

$(FLOORPLAN_ODB): $(BUILD_DIR)/2.inputs.sha $(SYNTH_NETLIST) $(VIEWS)
	$(OPENROAD_RUN) flow/2_floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

$(BUILD_DIR)/3.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/3_pdn.tcl $(COMMON_TCL) \
	    --settings RAIL_WIDTH_UM M4_STRAP_WIDTH_UM M4_STRAP_PITCH_UM PIN_EDGE_KEEPOUT_UM SRAM_MASTER \
	    M5_STRAP_WIDTH_UM M5_STRAP_PITCH_UM TOOL_VERSIONS

$(PDN_ODB): $(BUILD_DIR)/3.inputs.sha $(FLOORPLAN_ODB)
	$(OPENROAD_RUN) flow/3_pdn.tcl 2>&1 | tee $(LOG_DIR)/3_pdn.log

$(BUILD_DIR)/4.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/4_1_gplace.tcl flow/scan_stitch.tcl flow/scan_reattach.tcl $(COMMON_TCL) $(SDC_FILES) \
	    --settings PARTNER_FE_TREE_NS PARTNER_LATCH_TREE_NS PARTNER_FAST_SHARE PORT_HOLD_MARGIN_NS PLACE_DENSITY PADDED_CELLS NORTH_STRIP_CELLS MACRO_HALO_UM MAX_CHAIN_FLOPS SCAN_HOP_BOUND_UM SCAN_PORT_HOP_BOUND_UM SYNC_FIRST_STAGES SCAN_CHAINS CLOCK_ROOTS PORT_BUFFER CLOCK_PORT_BUFFER CLOCK_PORT_BUFFERED \
	    MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER TOOL_VERSIONS

$(GPLACE_ODB) $(SCAN_CHAIN_LIST) &: $(BUILD_DIR)/4.inputs.sha $(PDN_ODB)
	$(OPENROAD_RUN) flow/4_1_gplace.tcl 2>&1 | tee $(LOG_DIR)/4_1_gplace.log

$(BUILD_DIR)/4_2.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/4_2_place.tcl $(COMMON_TCL) $(SDC_FILES) \
	    --settings PARTNER_FE_TREE_NS PARTNER_LATCH_TREE_NS PARTNER_FAST_SHARE PORT_HOLD_MARGIN_NS CLOCK_ROOTS PADDED_CELLS NORTH_STRIP_CELLS CHANNEL_FACE_UM CHANNEL_MOUTH_UM SRAM_MASTER TOOL_VERSIONS

$(PLACE_ODB): $(BUILD_DIR)/4_2.inputs.sha $(GPLACE_ODB)
	$(OPENROAD_RUN) flow/4_2_place.tcl 2>&1 | tee $(LOG_DIR)/4_2_place.log

# ----------------------------------------------------------------------------
# Timing by mode at ss
# ----------------------------------------------------------------------------

TIMING_MODES        = func shift capture
MODE_SDC_func       = $(FUNC_SDC)
MODE_SDC_shift      = $(SHIFT_SDC)
MODE_SDC_capture    = $(CAPTURE_SDC)

$(BUILD_DIR)/timing.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/timing_report.tcl $(COMMON_TCL) $(SDC_FILES) \
	    --settings PARTNER_FE_TREE_NS PARTNER_LATCH_TREE_NS PARTNER_FAST_SHARE PORT_HOLD_MARGIN_NS TOOL_VERSIONS

# $(1) stage, $(2) mode, $(3) database, $(4) parasitics, $(5) clocks
define timing_rule
$(REPORT_DIR)/$(1)_timing/$(2).done: $(BUILD_DIR)/timing.inputs.sha $(3)
	mkdir -p $(REPORT_DIR)/$(1)_timing
	TIMING_ODB=$(3) MODE=$(2) MODE_SDC=$(MODE_SDC_$(2)) TIMING_DIR=$(REPORT_DIR)/$(1)_timing \
	    TIMING_PARASITICS=$(4) TIMING_CLOCKS=$(5) \
	    $(OPENROAD_RUN) flow/timing_report.tcl 2>&1 | tee $(REPORT_DIR)/$(1)_timing/$(2).log
	touch $$@
endef

$(foreach mode,$(TIMING_MODES),$(eval $(call timing_rule,4_1_gplace,$(mode),$(GPLACE_ODB),placement,ideal)))
$(foreach mode,$(TIMING_MODES),$(eval $(call timing_rule,4_place,$(mode),$(PLACE_ODB),placement,ideal)))
$(foreach mode,$(TIMING_MODES),$(eval $(call timing_rule,5_cts,$(mode),$(CTS_ODB),placement,propagated)))

GPLACE_TIMING = $(foreach mode,$(TIMING_MODES),$(REPORT_DIR)/4_1_gplace_timing/$(mode).done)
PLACE_TIMING  = $(foreach mode,$(TIMING_MODES),$(REPORT_DIR)/4_place_timing/$(mode).done)
CTS_TIMING    = $(foreach mode,$(TIMING_MODES),$(REPORT_DIR)/5_cts_timing/$(mode).done)

# ----------------------------------------------------------------------------
# Clock tree, routing, finishing
# ----------------------------------------------------------------------------

$(BUILD_DIR)/5.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/5_cts.tcl $(COMMON_TCL) $(SDC_FILES) \
	    --settings PARTNER_FE_TREE_NS PARTNER_LATCH_TREE_NS PARTNER_FAST_SHARE PORT_HOLD_MARGIN_NS CTS_BUFFERS CTS_ROOT_BUFFER OCC_INSTANCES RXCLK_TREE_TARGET_NS LCLK_TREE_TARGET_NS TRUNK_REPEAT_UM SRAM_MASTER \
	    CLOCK_BALANCE_WINDOW_NS CLOCK_BALANCE_ROUNDS PADDED_CELLS NORTH_STRIP_CELLS TOOL_VERSIONS

$(CTS_TREE_ODB): $(BUILD_DIR)/5.inputs.sha $(PLACE_ODB)
	$(OPENROAD_RUN) flow/5_cts.tcl 2>&1 | tee $(LOG_DIR)/5_cts.log

$(BUILD_DIR)/5_2.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/5_2_hold.tcl $(COMMON_TCL) $(SDC_FILES) \
	    --settings PARTNER_FE_TREE_NS PARTNER_LATCH_TREE_NS PARTNER_FAST_SHARE PORT_HOLD_MARGIN_NS HOLD_SDC HOLD_MARGIN_NS PADDED_CELLS NORTH_STRIP_CELLS CHANNEL_FACE_UM CHANNEL_MOUTH_UM SRAM_MASTER MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER TOOL_VERSIONS

$(CTS_ODB): $(BUILD_DIR)/5_2.inputs.sha $(CTS_TREE_ODB)
	HOLD_SDC=$(HOLD_SDC) $(OPENROAD_RUN) flow/5_2_hold.tcl 2>&1 | tee $(LOG_DIR)/5_2_hold.log

$(BUILD_DIR)/6_1.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/6_1_groute.tcl flow/scan_reattach.tcl $(COMMON_TCL) $(SDC_FILES) \
	    --settings PARTNER_FE_TREE_NS PARTNER_LATCH_TREE_NS PARTNER_FAST_SHARE PORT_HOLD_MARGIN_NS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
	    GR_ADJUST_MET1 GR_ADJUST_MET2 GR_ADJUST_MET3 GR_ADJUST_MET4 MAX_WIRE_LENGTH_UM DETOUR_BUFFER DETOUR_REPEAT_UM ANTENNA_MARGIN DIODE_CELL SRAM_MASTER SCAN_HOP_BOUND_UM CHANNEL_FACE_UM CHANNEL_MOUTH_UM PADDED_CELLS NORTH_STRIP_CELLS FILL_CELLS DECAP_CELLS TOOL_VERSIONS

$(GROUTE_ODB): $(BUILD_DIR)/6_1.inputs.sha $(CTS_ODB)
	$(OPENROAD_RUN) flow/6_1_groute.tcl 2>&1 | tee $(LOG_DIR)/6_1_groute.log

$(BUILD_DIR)/6.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/6_route.tcl $(COMMON_TCL) --settings DROUTE_END_ITER TOOL_VERSIONS

$(ROUTE_ODB): $(BUILD_DIR)/6.inputs.sha $(GROUTE_ODB)
	$(OPENROAD_RUN) flow/6_route.tcl 2>&1 | tee $(LOG_DIR)/6_route.log

$(BUILD_DIR)/6_2.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/6_2_eco.sh flow/6_2_check.tcl flow/6_2_repair.tcl flow/6_2_droute.tcl flow/6_2_unblock.tcl flow/6_2_access.py \
	    flow/eco_procs.tcl $(COMMON_TCL) $(SDC_FILES) \
	    --settings PARTNER_FE_TREE_NS PARTNER_LATCH_TREE_NS PARTNER_FAST_SHARE PORT_HOLD_MARGIN_NS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
	    ECO_ROUNDS DROUTE_END_ITER MAX_WIRE_LENGTH_UM RC_RULES_MAX DIODE_CELL ANTENNA_BUFFER SRAM_MASTER CHANNEL_FACE_UM CHANNEL_MOUTH_UM PADDED_CELLS NORTH_STRIP_CELLS FILL_CELLS DECAP_CELLS TOOL_VERSIONS

$(ECO_ODB): $(BUILD_DIR)/6_2.inputs.sha $(ROUTE_ODB)
	OPENROAD_RUN="$(OPENROAD_RUN)" OPENROAD_PYTHON="$(OPENROAD) -python -exit -no_splash" bash flow/6_2_eco.sh 2>&1 | tee $(LOG_DIR)/6_2_eco.log

# The router lands on the turned macros' met4 pins through necks under the
# minimum width; patch metal widens each landing
# In-place repair rounds on what the repair rounds leave (flow/6_2_size.sh)
$(BUILD_DIR)/6_2_size.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/6_2_size.sh flow/6_2_size.tcl flow/6_2_check.tcl flow/6_2_droute.tcl flow/6_2_unblock.tcl \
	    flow/6_2_access.py flow/eco_procs.tcl flow/guide_paths.tcl $(COMMON_TCL) $(SDC_FILES) \
	    --settings SIZE_ROUNDS SIZE_MIN_DRIVE SIZE_SEARCH_SITES SIZE_SEARCH_ROWS SIZE_SPLIT_BUFFER ANTENNA_BUFFER DIODE_CELL MIN_ROUTING_LAYER \
	    MAX_ROUTING_LAYER MIN_CLOCK_LAYER DROUTE_END_ITER RC_RULES_MAX SRAM_MASTER PADDED_CELLS NORTH_STRIP_CELLS FILL_CELLS \
	    DETOUR_BUFFER DETOUR_REPEAT_UM CHANNEL_FACE_UM CHANNEL_MOUTH_UM \
	    DECAP_CELLS TOOL_VERSIONS

$(SIZE_ODB): $(BUILD_DIR)/6_2_size.inputs.sha $(ECO_ODB)
	SIZE_IN_ODB=$(ECO_ODB) SIZE_OUT_ODB=$@ OPENROAD_RUN="$(OPENROAD_RUN)" \
	    OPENROAD_PYTHON="$(OPENROAD) -python -exit -no_splash" bash flow/6_2_size.sh 2>&1 | tee $(LOG_DIR)/6_2_size.log
	test -f $@

$(BUILD_DIR)/6_3.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/macro_pin_patch.py --settings SRAM_MASTER TOOL_VERSIONS

$(PATCH_ODB): $(BUILD_DIR)/6_3.inputs.sha $(SIZE_ODB)
	$(OPENROAD) -python -exit -no_splash flow/macro_pin_patch.py --odb $(SIZE_ODB) --out $@ \
	    --master $(SRAM_MASTER) --layer met4 --report $(REPORT_DIR)/6_3_patch.rpt 2>&1 | tee $(LOG_DIR)/6_3_patch.log

$(BUILD_DIR)/7.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/7_finish.tcl flow/stream_gds.py $(COMMON_TCL) \
	    --settings SRAM_MASTER CELL_GDS SRAM_GDS LAYER_MAP TOOL_VERSIONS

$(FINAL_ODB): $(BUILD_DIR)/7.inputs.sha $(PATCH_ODB)
	$(OPENROAD_RUN) flow/7_finish.tcl 2>&1 | tee $(LOG_DIR)/7_finish.log

$(FINAL_GDS): $(FINAL_ODB)
	klayout -zz -r flow/stream_gds.py -rd def=$(BUILD_DIR)/7_final.def \
	    -rd gds=$@ -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	    -rd cell_gds="$(CELL_GDS) $(SRAM_GDS)" -rd layer_map=$(LAYER_MAP) 2>&1 | tee $(LOG_DIR)/7_gds.log

# Routed parasitics for the own clock measurement
EXTRACT_DIR     = $(BUILD_DIR)/spef

$(EXTRACT_DIR)/ss.spef: $(FINAL_ODB) flow/extract.tcl
	mkdir -p $(EXTRACT_DIR)
	EXTRACT_ODB=$(FINAL_ODB) EXTRACT_DIR=$(EXTRACT_DIR) \
	    $(OPENROAD_RUN) flow/extract.tcl 2>&1 | tee $(LOG_DIR)/7_extract.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-utilisation: $(FLOORPLAN_ODB)
	$(OPENROAD) -python -exit -no_splash flow/utilisation.py \
	    --netlist-stat $(REPORT_DIR)/1_synth_stat.json --odb $(FLOORPLAN_ODB) \
	    --target $(UTILISATION_PCT) --aspect $(ASPECT_RATIO) --min-channel $(MIN_CHANNEL_UM) \
	    2>&1 | tee $(REPORT_DIR)/check_utilisation.txt

check-floorplan: $(GPLACE_ODB) $(SCAN_CHAIN_LIST)
	$(OPENROAD) -python -exit -no_splash flow/check_floorplan.py \
	    --odb $(GPLACE_ODB) --chains $(SCAN_CHAIN_LIST) --global-placement \
	    --netlist-stat $(REPORT_DIR)/1_synth_stat.json \
	    2>&1 | tee $(REPORT_DIR)/check_floorplan.txt

check-floorplan-placed: $(PLACE_ODB) $(SCAN_CHAIN_LIST)
	$(OPENROAD) -python -exit -no_splash flow/check_floorplan.py \
	    --odb $(PLACE_ODB) --chains $(SCAN_CHAIN_LIST) \
	    --netlist-stat $(REPORT_DIR)/1_synth_stat.json \
	    2>&1 | tee $(REPORT_DIR)/check_floorplan_placed.txt

check-timing: $(GPLACE_TIMING)
	$(PYTHON) flow/check_timing.py $(REPORT_DIR)/4_1_gplace_timing $(TIMING_MODES) \
	    2>&1 | tee $(REPORT_DIR)/4_1_gplace_timing/summary.txt

timing-place: $(PLACE_TIMING)
	$(PYTHON) flow/check_timing.py $(REPORT_DIR)/4_place_timing $(TIMING_MODES) \
	    2>&1 | tee $(REPORT_DIR)/4_place_timing/summary.txt

timing-cts: $(CTS_TIMING)
	$(PYTHON) flow/check_timing.py $(REPORT_DIR)/5_cts_timing $(TIMING_MODES) \
	    2>&1 | tee $(REPORT_DIR)/5_cts_timing/summary.txt

check-clocks: $(CTS_ODB)
	CLOCK_ODB=$(CTS_ODB) CLOCK_REPORT=$(REPORT_DIR)/5_cts_sinks.txt \
	    $(OPENROAD_RUN) flow/clock_report.tcl 2>&1 | tee $(REPORT_DIR)/5_cts_clocks.txt

check-clocks-routed: $(EXTRACT_DIR)/ss.spef
	CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(EXTRACT_DIR)/ss.spef CLOCK_REPORT=$(REPORT_DIR)/7_final_sinks.txt \
	    $(OPENROAD_RUN) flow/clock_report.tcl 2>&1 | tee $(REPORT_DIR)/7_final_clocks.txt

# Sink arrivals per leaf and branch, on placement estimates after the tree
# and on the routed parasitics, and the drift between them
report-clock-branches: $(CTS_ODB)
	CLOCK_ODB=$(CTS_ODB) BRANCH_REPORT=$(REPORT_DIR)/5_cts_branches.csv \
	    $(OPENROAD_RUN) flow/clock_branches.tcl 2>&1 | tail -n 1

report-clock-branches-routed: $(EXTRACT_DIR)/ss.spef
	CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(EXTRACT_DIR)/ss.spef BRANCH_REPORT=$(REPORT_DIR)/7_final_branches.csv \
	    $(OPENROAD_RUN) flow/clock_branches.tcl 2>&1 | tail -n 1

report-clock-drift: report-clock-branches report-clock-branches-routed
	$(PYTHON) flow/clock_drift.py $(REPORT_DIR)/5_cts_branches.csv $(REPORT_DIR)/7_final_branches.csv \
	    --csv $(REPORT_DIR)/7_final_clock_drift.csv --source "$(BUILD_DIR)" 2>&1 | tee $(REPORT_DIR)/7_final_clock_drift.txt

# Port registers against the partners' trees, on the routed parasitics
check-ports-external: $(EXTRACT_DIR)/ss.spef
	PORT_DB=$(FINAL_ODB) PORT_SPEF_SLOW=$(EXTRACT_DIR)/ss.spef PORT_SPEF_FAST=$(EXTRACT_DIR)/ff.spef \
	    $(OPENROAD) -no_init -no_splash -exit constraints/port_external.tcl 2>&1 \
	    | tee $(REPORT_DIR)/7_final_port_external.txt

# SRAM pin nets against their routed length limit
check-sram-nets: $(FINAL_ODB)
	$(OPENROAD) -python -exit -no_splash flow/sram_nets.py --odb $(FINAL_ODB) --master $(SRAM_MASTER) \
	    --csv $(REPORT_DIR)/7_final_sram_nets.csv 2>&1 | tee $(REPORT_DIR)/7_final_sram_nets.txt

# Antenna ratios on the final GDS, with the layout inside the SRAMs and the
# cells (flow/gds_antenna.py), and the check's own test on a drawn bad and
# good layout
GDS_ANTENNA_REPORT = $(REPORT_DIR)/7_final_gds_antenna.rpt

check-gds-antenna: $(FINAL_GDS)
	$(PYTHON) flow/gds_antenna.py --gds $(FINAL_GDS) --def $(BUILD_DIR)/7_final.def \
	    --lefs "$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" --cell-gds "$(CELL_GDS) $(SRAM_GDS)" \
	    --tech-lef $(TECH_LEF) --layer-map $(LAYER_MAP) --margin-pct 10 --report $(GDS_ANTENNA_REPORT)

test-gds-antenna:
	$(PYTHON) flow/test_gds_antenna.py --out build/tests/gds_antenna --tech-lef $(TECH_LEF) \
	    --cell-lef $(firstword $(CELL_LEF_KIT)) --cell-gds $(CELL_GDS) --layer-map $(LAYER_MAP)

# Scan hops against their bounds, on the placed and on the routed databases
SCAN_HOP_OPTIONS = --order $(BUILD_DIR)/scan_chains.order --chains $(SCAN_CHAIN_LIST) \
                   --bound $(SCAN_HOP_BOUND_UM) --port-bound $(SCAN_PORT_HOP_BOUND_UM) \
                   $(addprefix --domain-bound ,$(SCAN_HOP_DOMAIN_BOUNDS))

check-scan-hops: $(GPLACE_ODB) $(PLACE_ODB) $(SCAN_CHAIN_LIST)
	@status=0; \
	for stage in 4_1_gplace 4_place; do \
	    $(OPENROAD) -python -exit -no_splash flow/scan_hops.py --odb $(BUILD_DIR)/$$stage.odb $(SCAN_HOP_OPTIONS) \
	        2>&1 | tee $(REPORT_DIR)/$${stage}_scan_hops.txt || status=1; \
	done; \
	exit $$status

report-scan-hops: $(PLACE_ODB) $(FINAL_ODB) $(SCAN_CHAIN_LIST)
	@status=0; \
	for stage in 4_place 7_final; do \
	    $(OPENROAD) -python -exit -no_splash flow/scan_hops.py --odb $(BUILD_DIR)/$$stage.odb $(SCAN_HOP_OPTIONS) \
	        2>&1 | tee $(REPORT_DIR)/$${stage}_scan_hops.txt || status=1; \
	done; \
	exit $$status

# Picture of the routed GDS for the run records
runs/layout.png: $(FINAL_GDS)
	klayout -zz -r flow/gds_image.py -rd gds=$(FINAL_GDS) -rd png=$@ -rd width=1600

# Placement picture for the run records
runs/placement.png: $(PLACE_ODB)
	klayout -zz -r flow/layout_image.py -rd def=$(BUILD_DIR)/4_place.def -rd png=$@ \
	    -rd lefs="$(CELL_LEF) $(SRAM_LEF)" -rd width=1600

# ----------------------------------------------------------------------------
# Test vectors
# ----------------------------------------------------------------------------

VECTOR_NAMES     = decode_ref.hex loop_ref.hex map_expected.hex packet_ref.hex
VECTOR_CHECK_DIR = build/vectors

.PHONY: vectors check-vectors

# The testbench reads these, so they are committed
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

check-vectors:
	rm -rf $(VECTOR_CHECK_DIR)
	$(PYTHON) model/gen_vectors.py --out $(VECTOR_CHECK_DIR)
	@failed=0; \
	written="$$(cd $(VECTOR_CHECK_DIR) && LC_ALL=C ls | tr '\n' ' ')"; \
	if [ "$$written" != "$(VECTOR_NAMES) " ]; then \
	    echo "check-vectors: the generator wrote $$written, expected $(VECTOR_NAMES)"; failed=1; \
	fi; \
	for name in $(VECTOR_NAMES); do \
	    if cmp -s $(VECTOR_CHECK_DIR)/$$name tests/cases/$$name; then \
	        echo "check-vectors: tests/cases/$$name equals a fresh generation"; \
	    else \
	        echo "check-vectors: tests/cases/$$name differs from a fresh generation"; failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Testbench with bound checks
# ----------------------------------------------------------------------------

# The design's own runs and sign-off's restart run, with the bridge hold check
# of tb/iprx_bridge_check.sv bound in. Sign-off's bench may not reach inside
# the design, so only tb/bench_sim.py builds it.
CHECKS_DIR = build/bench/checks

.PHONY: bench-checks

bench-checks:
	$(PYTHON) tb/bench_sim.py --out $(CHECKS_DIR) -j $(THREADS) \
	    --add-run "+test=restarts +rounds=12 +verilator+error+limit+1000"

# ----------------------------------------------------------------------------
# Testbench with synchroniser jitter
# ----------------------------------------------------------------------------

# Every synchroniser may deliver a change one cycle late, at random, through
# the bench model tb/iprx_sync_jitter.sv. Sign-off cannot swap it in.
JITTER_DIR   = build/bench/jitter
JITTER_SEEDS = 1 2 3 4
JITTER_TESTS = workload resets config lclkstop

.PHONY: bench-jitter

bench-jitter:
	$(PYTHON) tb/bench_sim.py --out $(JITTER_DIR) --sync-jitter -j $(THREADS) \
	    $(foreach seed,$(JITTER_SEEDS),--run "+test=restarts +seed=$(seed) +verilator+seed+$(seed) +verilator+error+limit+1000") \
	    $(foreach test,$(JITTER_TESTS),--run "+test=$(test) +verilator+seed+5 +verilator+error+limit+1000")

include tb/bench_periods.mk

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR      = $(BUILD_DIR)/handoff
HANDOFF_WORK     = $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS  = ss tt ff
CHECK_CORNERS    = ss ff
CHECK_DIR        = $(HANDOFF_WORK)/checks
MODEL_SDC_DIR    = $(HANDOFF_WORK)/model_sdc
FINAL_NETLIST    = $(BUILD_DIR)/7_final.v
FINAL_SPEF       = $(EXTRACT_DIR)/ss.spef
STA             ?= sta

# The models are written with ideal slews at their ports, which puts their
# clock-to-output arcs ahead of the block's own timing, by up to 0.030 ns at
# ss in run record "Hand-off views"
MODEL_TOLERANCE  = 0.040

MODEL_SDC_FILES  = $(patsubst constraints/%,$(MODEL_SDC_DIR)/%,$(wildcard constraints/*.sdc))
HANDOFF_MODELS   = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/iprx_$(mode)_$(corner).lib))
HANDOFF_SDC      = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/iprx_$(mode)_$(corner).sdc))
HANDOFF_SPEF     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/iprx_$(corner).spef)
HANDOFF_OCC      = $(HANDOFF_DIR)/occ_results.csv $(HANDOFF_DIR)/occ_summary.txt
HANDOFF_VIEWS    = $(HANDOFF_DIR)/iprx.gds $(HANDOFF_DIR)/iprx.lef $(HANDOFF_DIR)/iprx.v $(HANDOFF_DIR)/iprx_pg.v \
                   $(HANDOFF_MODELS) $(HANDOFF_SDC) $(HANDOFF_SPEF) $(HANDOFF_OCC)
MODEL_CHECKS     = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/model_$(mode)_$(corner)/model.csv))
NETLIST_CHECKS   = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/model_$(mode)_$(corner)/netlist.txt))

.PHONY: check-sram-antenna check-gds-antenna test-gds-antenna signoff-gds-antenna
.PHONY: handoff-views check-views check-views-lef check-views-readers check-views-model check-views-netlist

# The views, then their checks
handoff: handoff-views check-views

handoff-views: $(HANDOFF_VIEWS)

# Layout, abstract and netlists
$(HANDOFF_DIR)/iprx.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $(FINAL_GDS) $@

$(HANDOFF_DIR)/iprx.lef $(HANDOFF_DIR)/pin_map.csv &: $(FINAL_ODB) flow/handoff_lef.py
	mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	$(OPENROAD) -python -exit -no_splash flow/handoff_lef.py --odb $(FINAL_ODB) \
	    --lef $(HANDOFF_DIR)/iprx.lef --pin-map $(HANDOFF_DIR)/pin_map.csv \
	    --horizontal $(PIN_LAYER_H) --vertical $(PIN_LAYER_V) 2>&1 | tee $(LOG_DIR)/handoff_lef.log

$(HANDOFF_DIR)/iprx.v: $(FINAL_ODB)
	mkdir -p $(@D)
	cp $(FINAL_NETLIST) $@

$(HANDOFF_DIR)/iprx_pg.v: $(FINAL_ODB) flow/handoff_netlist.tcl
	mkdir -p $(@D) $(LOG_DIR)
	HANDOFF_NETLIST=$@ $(OPENROAD_RUN) flow/handoff_netlist.tcl 2>&1 | tee $(LOG_DIR)/handoff_netlist.log

# Extraction writes the three corners together
$(HANDOFF_SPEF) &: $(FINAL_SPEF)
	mkdir -p $(HANDOFF_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(EXTRACT_DIR)/$$corner.spef $(HANDOFF_DIR)/iprx_$$corner.spef || exit 1; \
	done

# Constraints for the models, without the partners' drivers and loads
$(MODEL_SDC_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' $< > $@
	! grep -n 'set_driving_cell\|set_load' $@

# $(1) mode, $(2) corner
define handoff_model_rule
$(HANDOFF_DIR)/iprx_$(1)_$(2).lib: $(FINAL_ODB) $(FINAL_SPEF) $(MODEL_SDC_FILES) $(SRAM_LIB) flow/handoff.tcl
	mkdir -p $$(@D) $(LOG_DIR)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODEL=$$@ HANDOFF_SPEF=$(EXTRACT_DIR)/$(2).spef \
	    HANDOFF_SDC=$(MODEL_SDC_DIR)/$(notdir $(MODE_SDC_$(1))) \
	    $(OPENROAD_RUN) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/handoff_$(1)_$(2).log
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(mode),$(corner)))))

# $(1) mode, $(2) corner
define handoff_sdc_rule
$(HANDOFF_DIR)/iprx_$(1)_$(2).sdc: $(FINAL_ODB) $(FINAL_SPEF) $(SDC_FILES) $(SRAM_LIB) flow/handoff_sdc.tcl
	mkdir -p $$(@D) $(LOG_DIR)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(MODE_SDC_$(1)) HANDOFF_SDC_OUT=$$@ \
	    HANDOFF_SPEF=$(EXTRACT_DIR)/$(2).spef $(OPENROAD_RUN) flow/handoff_sdc.tcl 2>&1 \
	    | tee $(LOG_DIR)/handoff_sdc_$(1)_$(2).log
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# OCC capture pulses per trigger phase, from the project's own simulation
$(HANDOFF_OCC) &: sim/occ_sim.py sim/occ_tb.sv design.json $(RTL_FILES)
	mkdir -p $(HANDOFF_DIR)
	$(PYTHON) sim/occ_sim.py --out build/sims/handoff_occ | tee $(HANDOFF_DIR)/occ_summary.txt.tmp
	cp build/sims/handoff_occ/occ_results.csv $(HANDOFF_DIR)/occ_results.csv
	mv $(HANDOFF_DIR)/occ_summary.txt.tmp $(HANDOFF_DIR)/occ_summary.txt

# ----------------------------------------------------------------------------
# Hand-off checks
# ----------------------------------------------------------------------------

check-views: check-views-lef check-views-readers check-views-model check-views-netlist check-views-netlist-test

# Abstract against the metal of the layout
check-views-lef: $(HANDOFF_DIR)/iprx.lef $(HANDOFF_DIR)/iprx.gds
	mkdir -p $(CHECK_DIR)
	klayout -zz -r flow/check_views_lef.py -rd gds=$(HANDOFF_DIR)/iprx.gds \
	    -rd lef=$(HANDOFF_DIR)/iprx.lef 2>&1 | tee $(CHECK_DIR)/lef.txt

# Abstract and each model in OpenROAD, each model in Yosys, then the
# abstract's antenna areas and the netlist with supplies in OpenROAD
check-views-readers: $(HANDOFF_DIR)/iprx.lef $(HANDOFF_MODELS) $(HANDOFF_DIR)/iprx.v $(HANDOFF_DIR)/iprx_pg.v \
        $(FINAL_ODB) flow/check_views_top.v
	mkdir -p $(CHECK_DIR)
	$(PYTHON) flow/check_views.py --lef $(HANDOFF_DIR)/iprx.lef --top flow/check_views_top.v \
	    --odb $(FINAL_ODB) --netlist $(HANDOFF_DIR)/iprx.v --pg-netlist $(HANDOFF_DIR)/iprx_pg.v \
	    --out $(CHECK_DIR)/readers --openroad $(OPENROAD) --yosys $(YOSYS) $(HANDOFF_MODELS) \
	    2>&1 | tee $(CHECK_DIR)/readers.txt

# Port timing of each model against flat timing of the block, at ss and ff.
# $(1) mode, $(2) corner
define check_model_rule
$(CHECK_DIR)/model_$(1)_$(2)/block.csv: $(FINAL_ODB) $(FINAL_SPEF) $(SDC_FILES) $(SRAM_LIB) flow/check_views_model.tcl flow/check_views_ports.tcl
	mkdir -p $$(@D)
	CHECK_VIEW=block CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$$(@D) CHECK_SPEF=$(EXTRACT_DIR)/$(2).spef \
	    CHECK_SDC=$(MODE_SDC_$(1)) $(OPENROAD_RUN) flow/check_views_model.tcl > $$(@D)/block.log 2>&1

$(CHECK_DIR)/model_$(1)_$(2)/netlist.txt: $(CHECK_DIR)/model_$(1)_$(2)/block.csv $(HANDOFF_DIR)/iprx.v \
        $(HANDOFF_DIR)/iprx_$(2).spef $(HANDOFF_DIR)/iprx_$(1)_$(2).sdc flow/check_views_netlist.tcl flow/check_views_ports.tcl
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$$(@D) CHECK_NETLIST=$(HANDOFF_DIR)/iprx.v \
	    CHECK_SPEF=$(HANDOFF_DIR)/iprx_$(2).spef CHECK_SDC=$(HANDOFF_DIR)/iprx_$(1)_$(2).sdc \
	    $(STA) -exit -no_init -no_splash -threads $(THREADS) flow/check_views_netlist.tcl > $$(@D)/netlist.log 2>&1

$(CHECK_DIR)/model_$(1)_$(2)/model.csv: $(CHECK_DIR)/model_$(1)_$(2)/block.csv $(HANDOFF_DIR)/iprx_$(1)_$(2).lib \
        flow/check_views_model.tcl flow/check_views_ports.tcl flow/check_views_top.v
	CHECK_VIEW=model CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$$(@D) CHECK_LIB=$(HANDOFF_DIR)/iprx_$(1)_$(2).lib \
	    CHECK_TOP=flow/check_views_top.v $(STA) -exit -no_init -no_splash -threads $(THREADS) \
	    flow/check_views_model.tcl > $$(@D)/model.log 2>&1
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_model_rule,$(mode),$(corner)))))

# The hand-off netlist, parasitics and resolved SDC in OpenSTA, against the
# final database with the mode's own constraints
check-views-netlist: $(NETLIST_CHECKS)
	cat $(NETLIST_CHECKS) | tee $(CHECK_DIR)/netlist.txt

# The netlist check on a resolved SDC with a changed rxclk period, which
# it must fail, and on the SDC as written, which it must pass
check-views-netlist-test: $(CHECK_DIR)/model_func_ss/block.csv $(HANDOFF_DIR)/iprx.v $(HANDOFF_DIR)/iprx_ss.spef \
        $(HANDOFF_DIR)/iprx_func_ss.sdc flow/check_views_netlist.tcl flow/check_views_ports.tcl flow/test_check_views_netlist.sh
	HANDOFF_DIR=$(HANDOFF_DIR) BLOCK_DIR=$(CHECK_DIR)/model_func_ss TEST_MODE=func TEST_CORNER=ss \
	    TEST_DIR=$(CHECK_DIR)/netlist_test STA=$(STA) bash flow/test_check_views_netlist.sh \
	    | tee $(CHECK_DIR)/netlist_test.txt

check-views-model: $(MODEL_CHECKS) flow/check_views_model.py
	$(PYTHON) flow/check_views_model.py --tolerance $(MODEL_TOLERANCE) \
	    $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CHECK_CORNERS),--run $(mode) $(corner) $(CHECK_DIR)/model_$(mode)_$(corner))) \
	    | tee $(CHECK_DIR)/model.txt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF   ?= signoff
CI_DIR     = build/ci
# The ECO stages of releases 1.1 and 1.2 (eco/), which the fixed releases
# 1.3 and 2.1 do not need, are outside CI; ci-eco1 and ci-eco2 stay
# defined and ran in CI up to commit f11b994. The fixed releases still read
# release 1.1's patched sources (make eco1-src).
CI_STEPS   = ci-model ci-function ci-periods ci-sims ci-flow ci-early ci-scan ci-grade ci-r13 ci-r21

.PHONY: ci ci-model ci-function ci-sims ci-early ci-scan ci-eco1 ci-eco2 ci-grade

# Every step runs even when an earlier one fails, and the last line counts them
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	-$(MAKE) -k --no-print-directory $(addsuffix -step,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [ -f $(CI_DIR)/$$step.pass ]; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

%-step:
	$(MAKE) --no-print-directory $*
	touch $(CI_DIR)/$*.pass

ci-model: check-vectors
	$(PYTHON) model/test_model.py

ci-function:
	$(SIGNOFF) run signoff/iprx.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_DIR)/function
	$(MAKE) --no-print-directory bench-checks
	$(MAKE) --no-print-directory bench-jitter

ci-sims:
	$(PYTHON) sim/occ_sim.py --out build/sims/occ
	$(PYTHON) sim/reset_sim.py --out build/sims/reset
	$(MAKE) --no-print-directory check-sram-antenna test-gds-antenna

# Synthesis to global placement, with the timing, utilisation and floorplan checks
ci-flow: $(GPLACE_ODB)
	$(MAKE) -k --no-print-directory check-timing check-utilisation check-floorplan

ci-early: $(GPLACE_ODB)
	$(SIGNOFF) run signoff/iprx.toml --early $(GPLACE_ODB) -j $(THREADS) --out $(CI_DIR)/early

ci-scan: $(GPLACE_ODB) $(SCAN_CHAIN_LIST)
	$(PYTHON) sim/scan_shift_sim.py --odb $(GPLACE_ODB) --chains $(SCAN_CHAIN_LIST) \
	    --out build/scan/gplace

# ECO 1 on the patched copy: the sign-off bench and the model's own tests.
# The saturation runs take about ten minutes, so only 'make eco1-saturate'
# and the sign-off faults run them.
ci-eco1: eco1-src
	$(SIGNOFF) run signoff/iprx_eco1.toml --only lock,design,bench -j $(THREADS) --out $(CI_DIR)/eco1
	$(MAKE) --no-print-directory eco1-model

# ECO 2 changes no function, so CI runs only its lock comparison and the
# own tests of its report scripts
ci-eco2:
	$(SIGNOFF) run signoff/iprx_eco2.toml --only lock -j $(THREADS) --out $(CI_DIR)/eco2
	bash eco/test_eco2_scripts.sh build/eco2_script_tests

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_DIR        = build/signoff-steps
SIGNOFF_STEPS      = signoff-command signoff-clocks signoff-ports signoff-scan signoff-occ signoff-reset signoff-utilisation \
                     signoff-sram-nets signoff-scan-hops signoff-clock-drift signoff-gds-antenna handoff
# The groups of releases 1.1 and 1.2, outside make signoff (see CI above);
# up to commit f11b994 make signoff ran them
ECO1_SIGNOFF_STEPS = eco1-signoff-command eco1-check eco1-signoff-clocks eco1-signoff-ports eco1-signoff-scan \
                     eco1-signoff-occ eco1-signoff-reset eco1-signoff-utilisation eco1-signoff-sram-nets \
                     eco1-signoff-scan-hops eco1-signoff-clock-drift eco1-handoff
ECO2_SIGNOFF_STEPS = eco2-build eco2-signoff-command eco2-check eco2-signoff-clocks eco2-signoff-ports eco2-signoff-scan \
                     eco2-signoff-occ eco2-signoff-reset eco2-signoff-utilisation eco2-signoff-sram-nets \
                     eco2-signoff-scan-hops eco2-signoff-clock-drift eco2-handoff

.PHONY: signoff signoff-command signoff-clocks signoff-ports signoff-scan signoff-occ signoff-reset signoff-utilisation \
        signoff-sram-nets signoff-scan-hops signoff-clock-drift

# Builds 1.0 to GDS and its abstract, then runs the sign-off command and
# the own checks on release 1.0, on the 100 MHz grade (release 2.0), named
# grade100-*, and on releases 1.3 and 2.1, the grade's steps named r13-*
# and r21-*. Every step runs even when another fails, and the last line
# counts them. The releases' groups run side by side, each in order; the
# layouts of the grade, 1.3 and 2.1 are built at the head of their groups.
# The sources of 1.3 and 2.1 share one fixed copy, which is made ahead of
# the groups; when it cannot be made, only those two groups fail. The
# grades' LEF comparisons read 1.0's abstract, made ahead of the groups.
# The sign-off command takes SIGNOFF_THREADS, so that four runs and a
# stage share the machine.
SIGNOFF_THREADS   ?= $(THREADS)

signoff: $(FINAL_GDS)
	$(MAKE) --no-print-directory $(EXTRACT_DIR)/ss.spef $(HANDOFF_DIR)/iprx.lef eco1-src grade100-rtl
	-$(MAKE) -k --no-print-directory r13-rtl r21-rtl
	rm -rf $(SIGNOFF_DIR)
	mkdir -p $(SIGNOFF_DIR)
	-$(MAKE) -k --no-print-directory $(addsuffix -mark,$(SIGNOFF_STEPS)) > $(SIGNOFF_DIR)/release_1.0.log 2>&1 & \
	$(MAKE) -k --no-print-directory $(addsuffix -mark,$(GRADE100_SIGNOFF_STEPS)) > $(SIGNOFF_DIR)/release_2.0.log 2>&1 & \
	$(MAKE) -k --no-print-directory $(addsuffix -mark,$(R13_SIGNOFF_STEPS)) > $(SIGNOFF_DIR)/release_1.3.log 2>&1 & \
	$(MAKE) -k --no-print-directory $(addsuffix -mark,$(R21_SIGNOFF_STEPS)) > $(SIGNOFF_DIR)/release_2.1.log 2>&1 & \
	wait
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS) $(GRADE100_SIGNOFF_STEPS) $(R13_SIGNOFF_STEPS) $(R21_SIGNOFF_STEPS); do \
	    if [ -f $(SIGNOFF_DIR)/$$step.pass ]; then passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	    else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

%-mark:
	$(MAKE) --no-print-directory $*
	touch $(SIGNOFF_DIR)/$*.pass

# SIGNOFF OPEN, with every failure on the pending list, exits 0 as well
signoff-command: $(FINAL_GDS)
	$(SIGNOFF) run signoff/iprx.toml -j $(SIGNOFF_THREADS) 2>&1 | tee $(SIGNOFF_DIR)/signoff.log

signoff-clocks: check-clocks-routed

signoff-ports: check-ports-external

signoff-sram-nets: check-sram-nets

signoff-scan-hops: report-scan-hops

signoff-clock-drift: report-clock-drift

signoff-scan: $(FINAL_ODB)
	$(PYTHON) sim/scan_shift_sim.py --odb $(FINAL_ODB) --chains $(SCAN_CHAIN_LIST) --out build/scan/final

signoff-occ:
	$(PYTHON) sim/occ_sim.py --out build/sims/occ

signoff-reset:
	$(PYTHON) sim/reset_sim.py --out build/sims/reset

signoff-utilisation: check-utilisation

signoff-gds-antenna: test-gds-antenna check-gds-antenna

clean-flow:
	rm -rf $(BUILD_DIR)

FORCE:

# ----------------------------------------------------------------------------
# ECO 1
# ----------------------------------------------------------------------------

include eco/eco1.mk

# ----------------------------------------------------------------------------
# ECO 2
# ----------------------------------------------------------------------------

include eco/eco2.mk

# ----------------------------------------------------------------------------
# 100 MHz speed grade
# ----------------------------------------------------------------------------

include grade/grade_100.mk

# ----------------------------------------------------------------------------
# Releases 1.3 and 2.1
# ----------------------------------------------------------------------------

include fix/fix.mk
