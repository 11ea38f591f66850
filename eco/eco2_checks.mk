# ============================================================================
# eco2_checks.mk    Own sign-off scripts on the ECO 2 database
# ============================================================================

# Floorplan, placement, clock tree, scan chains and run-time views are
# those of 1.0 and are read from $(ECO1_BASE). They appear in recipes only,
# never as prerequisites, because a prerequisite would let the 1.0 stage
# rules rebuild them. A missing one fails the script that reads it. Every
# tool gets the 1.0 views through $(ECO1_VIEWS).

ECO2_LOGS          = $(ECO2_DIR)/logs
ECO2_FINAL_NETLIST = $(ECO2_DIR)/7_final.v
ECO2_EXTRACT_DIR   = $(ECO2_DIR)/spef
ECO2_SPEF          = $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_EXTRACT_DIR)/$(corner).spef)
ECO2_VIEWS_STAMP   = $(ECO2_DIR)/views.inputs.sha
ECO2_VIEW_FILES    = $(ECO1_SRAM_LEF) $(ECO1_SRAM_LIB) $(ECO1_LAYER_RC)
ECO2_SCAN_CHAINS   = $(ECO1_BASE)/scan_chains.txt

.PHONY: eco2-signoff-command eco2-signoff-clocks eco2-signoff-ports eco2-signoff-scan eco2-signoff-occ \
        eco2-signoff-reset eco2-signoff-utilisation eco2-signoff-sram-nets eco2-signoff-scan-hops \
        eco2-signoff-clock-drift eco2-handoff eco2-handoff-views eco2-check-views eco2-check-views-lef \
        eco2-check-views-readers eco2-check-views-model eco2-check-views-netlist eco2-check-views-netlist-test

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

# SIGNOFF OPEN, with every failure on the pending list, exits 0 as well
eco2-signoff-command: $(ECO2_FINAL_GDS)
	$(SIGNOFF) run signoff/iprx_eco2.toml -j $(SIGNOFF_THREADS) 2>&1 | tee $(SIGNOFF_DIR)/signoff_eco2.log

# ----------------------------------------------------------------------------
# 1.0 views and routed parasitics
# ----------------------------------------------------------------------------

# Content stamp of the 1.0 views, so that the ECO's models and checks are
# redone when they change
$(ECO2_VIEWS_STAMP): FORCE
	@$(STAMP) $@ --files $(ECO2_VIEW_FILES)

$(ECO2_DIR)/extract.inputs.sha: FORCE
	@$(STAMP) $@ --files flow/extract.tcl $(COMMON_TCL) $(ECO2_VIEW_FILES) $(RC_RULES_MAX) $(RC_RULES_NOM) \
	    $(RC_RULES_MIN) --settings TOOL_VERSIONS

$(ECO2_SPEF) &: $(ECO2_DIR)/extract.inputs.sha $(ECO2_FINAL_ODB)
	mkdir -p $(ECO2_EXTRACT_DIR) $(ECO2_LOGS)
	$(ECO1_VIEWS) EXTRACT_ODB=$(ECO2_FINAL_ODB) EXTRACT_DIR=$(ECO2_EXTRACT_DIR) \
	    $(OPENROAD_RUN) flow/extract.tcl 2>&1 | tee $(ECO2_LOGS)/7_extract.log

# ----------------------------------------------------------------------------
# Clocks and ports
# ----------------------------------------------------------------------------

eco2-signoff-clocks: $(ECO2_SPEF)
	mkdir -p $(ECO2_REPORTS)
	$(ECO1_VIEWS) CLOCK_ODB=$(ECO2_FINAL_ODB) CLOCK_SPEF=$(ECO2_EXTRACT_DIR)/ss.spef \
	    CLOCK_REPORT=$(ECO2_REPORTS)/7_final_sinks.txt $(OPENROAD_RUN) flow/clock_report.tcl \
	    2>&1 | tee $(ECO2_REPORTS)/7_final_clocks.txt

eco2-signoff-ports: $(ECO2_SPEF)
	mkdir -p $(ECO2_REPORTS)
	$(ECO1_VIEWS) PORT_DB=$(ECO2_FINAL_ODB) \
	    PORT_SPEF_SLOW=$(ECO2_EXTRACT_DIR)/ss.spef PORT_SPEF_FAST=$(ECO2_EXTRACT_DIR)/ff.spef \
	    $(OPENROAD) -no_init -no_splash -exit constraints/port_external.tcl 2>&1 \
	    | tee $(ECO2_REPORTS)/7_final_port_external.txt

# Leaf arrivals of the 1.0 tree at placement estimates against those of the
# ECO on its extracted parasitics. The tables are removed first, so that a
# failed run cannot leave an earlier table for the comparison.
eco2-signoff-clock-drift: $(ECO2_SPEF)
	mkdir -p $(ECO2_REPORTS)
	rm -f $(ECO2_REPORTS)/5_cts_branches.csv $(ECO2_REPORTS)/7_final_branches.csv
	$(ECO1_VIEWS) CLOCK_ODB=$(ECO1_BASE)/5_cts.odb BRANCH_REPORT=$(ECO2_REPORTS)/5_cts_branches.csv \
	    $(OPENROAD_RUN) flow/clock_branches.tcl 2>&1 | tail -n 1
	$(ECO1_VIEWS) CLOCK_ODB=$(ECO2_FINAL_ODB) CLOCK_SPEF=$(ECO2_EXTRACT_DIR)/ss.spef \
	    BRANCH_REPORT=$(ECO2_REPORTS)/7_final_branches.csv $(OPENROAD_RUN) flow/clock_branches.tcl 2>&1 | tail -n 1
	$(PYTHON) flow/clock_drift.py $(ECO2_REPORTS)/5_cts_branches.csv $(ECO2_REPORTS)/7_final_branches.csv \
	    --csv $(ECO2_REPORTS)/7_final_clock_drift.csv --source "$(ECO1_BASE)/5_cts.odb and $(ECO2_DIR)" \
	    2>&1 | tee $(ECO2_REPORTS)/7_final_clock_drift.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

eco2-signoff-utilisation: $(ECO1_SYNTH_STAT)
	$(ECO1_VIEWS) $(OPENROAD) -python -exit -no_splash flow/utilisation.py \
	    --netlist-stat $(ECO1_SYNTH_STAT) --odb $(ECO1_BASE)/2_floorplan.odb \
	    --target $(UTILISATION_PCT) --aspect $(ASPECT_RATIO) --min-channel $(MIN_CHANNEL_UM) \
	    2>&1 | tee $(ECO2_REPORTS)/check_utilisation.txt

eco2-signoff-sram-nets: $(ECO2_FINAL_ODB)
	mkdir -p $(ECO2_REPORTS)
	$(ECO1_VIEWS) $(OPENROAD) -python -exit -no_splash flow/sram_nets.py --odb $(ECO2_FINAL_ODB) --master $(SRAM_MASTER) \
	    --csv $(ECO2_REPORTS)/7_final_sram_nets.csv 2>&1 | tee $(ECO2_REPORTS)/7_final_sram_nets.txt

# 1.0's placement and the ECO's final layout, both on 1.0's chain order
ECO2_SCAN_HOP_OPTIONS = --order $(ECO1_BASE)/scan_chains.order --chains $(ECO2_SCAN_CHAINS) \
                        --bound $(SCAN_HOP_BOUND_UM) --port-bound $(SCAN_PORT_HOP_BOUND_UM) \
                        $(addprefix --domain-bound ,$(SCAN_HOP_DOMAIN_BOUNDS))

eco2-signoff-scan-hops: $(ECO2_FINAL_ODB)
	@mkdir -p $(ECO2_REPORTS); \
	status=0; \
	for odb in $(ECO1_BASE)/4_place.odb $(ECO2_FINAL_ODB); do \
	    $(ECO1_VIEWS) $(OPENROAD) -python -exit -no_splash flow/scan_hops.py --odb $$odb $(ECO2_SCAN_HOP_OPTIONS) \
	        2>&1 | tee $(ECO2_REPORTS)/$$(basename $$odb .odb)_scan_hops.txt || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

eco2-signoff-scan: $(ECO2_FINAL_ODB)
	$(ECO1_VIEWS) $(PYTHON) sim/scan_shift_sim.py --odb $(ECO2_FINAL_ODB) --chains $(ECO2_SCAN_CHAINS) --out build/scan/eco2_final

# The simulations take their root from their own location, so those of the
# patched copy write under $(ECO1_SRC)/build/sims
eco2-signoff-occ: eco1-src
	$(PYTHON) $(ECO1_SRC)/sim/occ_sim.py --out build/sims/eco2_occ

eco2-signoff-reset: eco1-src
	$(PYTHON) $(ECO1_SRC)/sim/reset_sim.py --out build/sims/eco2_reset

# ----------------------------------------------------------------------------
# Hand-off views of 1.2
# ----------------------------------------------------------------------------

ECO2_HANDOFF_DIR     = $(ECO2_DIR)/handoff
ECO2_HANDOFF_WORK    = $(ECO2_DIR)/handoff_work
ECO2_CHECK_DIR       = $(ECO2_HANDOFF_WORK)/checks
ECO2_MODEL_SDC_DIR   = $(ECO2_HANDOFF_WORK)/model_sdc

ECO2_MODEL_SDC_FILES = $(patsubst constraints/%,$(ECO2_MODEL_SDC_DIR)/%,$(wildcard constraints/*.sdc))
ECO2_HANDOFF_MODELS  = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF_DIR)/iprx_$(mode)_$(corner).lib))
ECO2_HANDOFF_SDC     = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF_DIR)/iprx_$(mode)_$(corner).sdc))
ECO2_HANDOFF_SPEF    = $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF_DIR)/iprx_$(corner).spef)
ECO2_HANDOFF_OCC     = $(ECO2_HANDOFF_DIR)/occ_results.csv $(ECO2_HANDOFF_DIR)/occ_summary.txt
ECO2_HANDOFF_VIEWS   = $(ECO2_HANDOFF_DIR)/iprx.gds $(ECO2_HANDOFF_DIR)/iprx.lef $(ECO2_HANDOFF_DIR)/iprx.v \
                       $(ECO2_HANDOFF_DIR)/iprx_pg.v $(ECO2_HANDOFF_MODELS) $(ECO2_HANDOFF_SDC) \
                       $(ECO2_HANDOFF_SPEF) $(ECO2_HANDOFF_OCC)
ECO2_MODEL_CHECKS    = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CHECK_CORNERS),$(ECO2_CHECK_DIR)/model_$(mode)_$(corner)/model.csv))
ECO2_NETLIST_CHECKS  = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CHECK_CORNERS),$(ECO2_CHECK_DIR)/model_$(mode)_$(corner)/netlist.txt))

eco2-handoff: eco2-handoff-views eco2-check-views

eco2-handoff-views: $(ECO2_HANDOFF_VIEWS)

# Layout, abstract and netlists
$(ECO2_HANDOFF_DIR)/iprx.gds: $(ECO2_FINAL_GDS)
	mkdir -p $(@D)
	cp $(ECO2_FINAL_GDS) $@

$(ECO2_HANDOFF_DIR)/iprx.lef $(ECO2_HANDOFF_DIR)/pin_map.csv &: $(ECO2_FINAL_ODB) flow/handoff_lef.py
	mkdir -p $(ECO2_HANDOFF_DIR) $(ECO2_LOGS)
	$(ECO1_VIEWS) $(OPENROAD) -python -exit -no_splash flow/handoff_lef.py --odb $(ECO2_FINAL_ODB) \
	    --lef $(ECO2_HANDOFF_DIR)/iprx.lef --pin-map $(ECO2_HANDOFF_DIR)/pin_map.csv \
	    --horizontal $(PIN_LAYER_H) --vertical $(PIN_LAYER_V) 2>&1 | tee $(ECO2_LOGS)/handoff_lef.log

$(ECO2_HANDOFF_DIR)/iprx.v: $(ECO2_FINAL_ODB)
	mkdir -p $(@D)
	cp $(ECO2_FINAL_NETLIST) $@

$(ECO2_HANDOFF_DIR)/iprx_pg.v: $(ECO2_FINAL_ODB) flow/handoff_netlist.tcl
	mkdir -p $(@D) $(ECO2_LOGS)
	$(ECO1_VIEWS) FINAL_ODB=$(ECO2_FINAL_ODB) HANDOFF_NETLIST=$@ \
	    $(OPENROAD_RUN) flow/handoff_netlist.tcl 2>&1 | tee $(ECO2_LOGS)/handoff_netlist.log

$(ECO2_HANDOFF_SPEF) &: $(ECO2_SPEF)
	mkdir -p $(ECO2_HANDOFF_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(ECO2_EXTRACT_DIR)/$$corner.spef $(ECO2_HANDOFF_DIR)/iprx_$$corner.spef || exit 1; \
	done

$(ECO2_MODEL_SDC_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' $< > $@
	! grep -n 'set_driving_cell\|set_load' $@

# Timing models and resolved constraints. The scripts read FINAL_ODB, which
# the Makefile exports as 1.0's, so every recipe sets it to the ECO's.
# $(1) mode, $(2) corner
define eco2_handoff_rules
$(ECO2_HANDOFF_DIR)/iprx_$(1)_$(2).lib: $(ECO2_FINAL_ODB) $(ECO2_SPEF) $(ECO2_MODEL_SDC_FILES) $(ECO2_VIEWS_STAMP) \
        flow/handoff.tcl
	mkdir -p $$(@D) $(ECO2_LOGS)
	$(ECO1_VIEWS) FINAL_ODB=$(ECO2_FINAL_ODB) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODEL=$$@ \
	    HANDOFF_SPEF=$(ECO2_EXTRACT_DIR)/$(2).spef HANDOFF_SDC=$(ECO2_MODEL_SDC_DIR)/$(notdir $(MODE_SDC_$(1))) \
	    $(OPENROAD_RUN) flow/handoff.tcl 2>&1 | tee $(ECO2_LOGS)/handoff_$(1)_$(2).log

$(ECO2_HANDOFF_DIR)/iprx_$(1)_$(2).sdc: $(ECO2_FINAL_ODB) $(ECO2_SPEF) $(SDC_FILES) $(ECO2_VIEWS_STAMP) \
        flow/handoff_sdc.tcl
	mkdir -p $$(@D) $(ECO2_LOGS)
	$(ECO1_VIEWS) FINAL_ODB=$(ECO2_FINAL_ODB) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(MODE_SDC_$(1)) \
	    HANDOFF_SDC_OUT=$$@ HANDOFF_SPEF=$(ECO2_EXTRACT_DIR)/$(2).spef \
	    $(OPENROAD_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(ECO2_LOGS)/handoff_sdc_$(1)_$(2).log
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call eco2_handoff_rules,$(mode),$(corner)))))

# OCC capture pulses of the patched RTL
ECO2_OCC_SOURCES = $(ECO1_SRC)/sim/occ_sim.py $(ECO1_SRC)/sim/occ_tb.sv $(ECO1_SRC)/design.json $(ECO1_RTL_FILES)

$(ECO2_HANDOFF_OCC) &: $(ECO2_OCC_SOURCES) | eco1-src
	mkdir -p $(ECO2_HANDOFF_DIR)
	$(PYTHON) $(ECO1_SRC)/sim/occ_sim.py --out build/sims/eco2_handoff_occ | tee $(ECO2_HANDOFF_DIR)/occ_summary.txt.tmp
	cp $(ECO1_SRC)/build/sims/eco2_handoff_occ/occ_results.csv $(ECO2_HANDOFF_DIR)/occ_results.csv
	mv $(ECO2_HANDOFF_DIR)/occ_summary.txt.tmp $(ECO2_HANDOFF_DIR)/occ_summary.txt

# ----------------------------------------------------------------------------
# Hand-off checks of 1.2
# ----------------------------------------------------------------------------

eco2-check-views: eco2-check-views-lef eco2-check-views-readers eco2-check-views-model eco2-check-views-netlist \
        eco2-check-views-netlist-test

eco2-check-views-lef: $(ECO2_HANDOFF_DIR)/iprx.lef $(ECO2_HANDOFF_DIR)/iprx.gds
	mkdir -p $(ECO2_CHECK_DIR)
	klayout -zz -r flow/check_views_lef.py -rd gds=$(ECO2_HANDOFF_DIR)/iprx.gds \
	    -rd lef=$(ECO2_HANDOFF_DIR)/iprx.lef 2>&1 | tee $(ECO2_CHECK_DIR)/lef.txt

eco2-check-views-readers: $(ECO2_HANDOFF_DIR)/iprx.lef $(ECO2_HANDOFF_MODELS) $(ECO2_HANDOFF_DIR)/iprx.v \
        $(ECO2_HANDOFF_DIR)/iprx_pg.v $(ECO2_FINAL_ODB) flow/check_views_top.v
	mkdir -p $(ECO2_CHECK_DIR)
	$(ECO1_VIEWS) $(PYTHON) flow/check_views.py --lef $(ECO2_HANDOFF_DIR)/iprx.lef --top flow/check_views_top.v \
	    --odb $(ECO2_FINAL_ODB) --netlist $(ECO2_HANDOFF_DIR)/iprx.v --pg-netlist $(ECO2_HANDOFF_DIR)/iprx_pg.v \
	    --out $(ECO2_CHECK_DIR)/readers --openroad $(OPENROAD) --yosys $(YOSYS) $(ECO2_HANDOFF_MODELS) \
	    2>&1 | tee $(ECO2_CHECK_DIR)/readers.txt

# $(1) mode, $(2) corner
define eco2_check_model_rules
$(ECO2_CHECK_DIR)/model_$(1)_$(2)/block.csv: $(ECO2_FINAL_ODB) $(ECO2_SPEF) $(SDC_FILES) $(ECO2_VIEWS_STAMP) \
        flow/check_views_model.tcl flow/check_views_ports.tcl
	mkdir -p $$(@D)
	$(ECO1_VIEWS) FINAL_ODB=$(ECO2_FINAL_ODB) CHECK_VIEW=block CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$$(@D) \
	    CHECK_SPEF=$(ECO2_EXTRACT_DIR)/$(2).spef CHECK_SDC=$(MODE_SDC_$(1)) \
	    $(OPENROAD_RUN) flow/check_views_model.tcl > $$(@D)/block.log 2>&1

$(ECO2_CHECK_DIR)/model_$(1)_$(2)/netlist.txt: $(ECO2_CHECK_DIR)/model_$(1)_$(2)/block.csv $(ECO2_HANDOFF_DIR)/iprx.v \
        $(ECO2_HANDOFF_DIR)/iprx_$(2).spef $(ECO2_HANDOFF_DIR)/iprx_$(1)_$(2).sdc flow/check_views_netlist.tcl flow/check_views_ports.tcl
	$(ECO1_VIEWS) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$$(@D) CHECK_NETLIST=$(ECO2_HANDOFF_DIR)/iprx.v \
	    CHECK_SPEF=$(ECO2_HANDOFF_DIR)/iprx_$(2).spef CHECK_SDC=$(ECO2_HANDOFF_DIR)/iprx_$(1)_$(2).sdc \
	    $(STA) -exit -no_init -no_splash -threads $(THREADS) flow/check_views_netlist.tcl > $$(@D)/netlist.log 2>&1

$(ECO2_CHECK_DIR)/model_$(1)_$(2)/model.csv: $(ECO2_CHECK_DIR)/model_$(1)_$(2)/block.csv \
        $(ECO2_HANDOFF_DIR)/iprx_$(1)_$(2).lib flow/check_views_model.tcl flow/check_views_ports.tcl flow/check_views_top.v
	$(ECO1_VIEWS) CHECK_VIEW=model CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$$(@D) CHECK_LIB=$(ECO2_HANDOFF_DIR)/iprx_$(1)_$(2).lib \
	    CHECK_TOP=flow/check_views_top.v $(STA) -exit -no_init -no_splash -threads $(THREADS) \
	    flow/check_views_model.tcl > $$(@D)/model.log 2>&1
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call eco2_check_model_rules,$(mode),$(corner)))))

eco2-check-views-netlist: $(ECO2_NETLIST_CHECKS)
	cat $(ECO2_NETLIST_CHECKS) | tee $(ECO2_CHECK_DIR)/netlist.txt

eco2-check-views-netlist-test: $(ECO2_CHECK_DIR)/model_func_ss/block.csv $(ECO2_HANDOFF_DIR)/iprx.v \
        $(ECO2_HANDOFF_DIR)/iprx_ss.spef $(ECO2_HANDOFF_DIR)/iprx_func_ss.sdc flow/check_views_netlist.tcl \
        flow/check_views_ports.tcl flow/test_check_views_netlist.sh
	$(ECO1_VIEWS) HANDOFF_DIR=$(ECO2_HANDOFF_DIR) BLOCK_DIR=$(ECO2_CHECK_DIR)/model_func_ss TEST_MODE=func \
	    TEST_CORNER=ss TEST_DIR=$(ECO2_CHECK_DIR)/netlist_test STA=$(STA) bash flow/test_check_views_netlist.sh \
	    | tee $(ECO2_CHECK_DIR)/netlist_test.txt

eco2-check-views-model: $(ECO2_MODEL_CHECKS) flow/check_views_model.py
	$(PYTHON) flow/check_views_model.py --tolerance $(MODEL_TOLERANCE) \
	    $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CHECK_CORNERS),--run $(mode) $(corner) $(ECO2_CHECK_DIR)/model_$(mode)_$(corner))) \
	    | tee $(ECO2_CHECK_DIR)/model.txt
