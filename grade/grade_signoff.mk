# ============================================================================
# grade_signoff.mk    Own sign-off steps and hand-off views of the grade
# ============================================================================

# The routed stages and the extraction are the base flow's own rules in a
# sub-make on $(GRADE100_DIR). In that sub-make the base hand-off rules
# name the same files as the rules below, so these are left out there.

GRADE100_SRC          ?= build/iprx_100/src
GRADE100_FINAL_ODB     = $(GRADE100_DIR)/7_final.odb
GRADE100_FINAL_GDS     = $(GRADE100_DIR)/7_final.gds
GRADE100_FINAL_NETLIST = $(GRADE100_DIR)/7_final.v
GRADE100_EXTRACT_DIR   = $(GRADE100_DIR)/spef
GRADE100_SPEF          = $(foreach corner,$(HANDOFF_CORNERS),$(GRADE100_EXTRACT_DIR)/$(corner).spef)
GRADE100_CHAINS        = $(GRADE100_DIR)/scan_chains.txt
# The chains' order on the final layout, which the routing fix stage
# writes: the stitch's, with the scan flops that a release moves in their
# new places
GRADE100_FINAL_ORDER  ?= $(GRADE100_DIR)/scan_chains_final.order
GRADE100_FUNC_SDC      = $(GRADE100_SDC_DIR)/iprx_func.sdc
GRADE100_VIEW_FILES    = $(GRADE100_DIR)/views/$(SRAM_MASTER).lef $(GRADE100_DIR)/views/$(SRAM_MASTER).lib \
                         $(GRADE100_DIR)/views/layer_rc.tcl
GRADE100_VIEWS_STAMP   = $(GRADE100_DIR)/views.inputs.sha
# Release 1.0's abstract (make build/iprx/handoff/iprx.lef), whose die and
# pins releases 1.1 to 2.1 keep
GRADE100_LEF_REF       = build/iprx/handoff/iprx.lef
GRADE100_HANDOFF_DIR   = $(GRADE100_DIR)/handoff
GRADE100_HANDOFF_WORK  = $(GRADE100_DIR)/handoff_work
GRADE100_CHECK_DIR     = $(GRADE100_HANDOFF_WORK)/checks
GRADE100_MODEL_SDC_DIR = $(GRADE100_HANDOFF_WORK)/model_sdc
GRADE100_SIGNOFF_LOG   = $(SIGNOFF_DIR)/signoff_iprx_100.log
GRADE100_SCAN_OUT      = build/scan/grade100_final

GRADE100_SIGNOFF_STEPS = grade100-build grade100-signoff-command grade100-signoff-clocks grade100-signoff-ports \
                         grade100-signoff-scan grade100-signoff-occ grade100-signoff-reset \
                         grade100-signoff-utilisation grade100-signoff-sram-nets grade100-signoff-scan-hops \
                         grade100-signoff-clock-drift grade100-signoff-gds-antenna grade100-handoff grade100-signoff-lef

.PHONY: grade100-signoff-command grade100-signoff-clocks grade100-signoff-ports grade100-signoff-scan \
        grade100-signoff-occ grade100-signoff-reset grade100-signoff-utilisation grade100-signoff-sram-nets \
        grade100-signoff-scan-hops grade100-signoff-clock-drift grade100-signoff-gds-antenna grade100-signoff-lef grade100-lef-test \
        grade100-spare-list grade100-handoff grade100-handoff-views grade100-check-views grade100-check-views-lef \
        grade100-check-views-readers grade100-check-views-model grade100-check-views-netlist \
        grade100-check-views-netlist-test

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

# SIGNOFF OPEN, with every failure on the pending list, exits 0 as well
grade100-signoff-command: $(GRADE100_FINAL_GDS)
	mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run $(GRADE100_CONFIG) -j $(SIGNOFF_THREADS) 2>&1 | tee $(GRADE100_SIGNOFF_LOG)

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

ifneq ($(BUILD_DIR),$(GRADE100_DIR))

# The base rule writes the three corners together
$(GRADE100_SPEF) &: $(GRADE100_FINAL_ODB) flow/extract.tcl
	$(GRADE100_MAKE_PLACED) $(GRADE100_EXTRACT_DIR)/ss.spef

$(GRADE100_VIEWS_STAMP): FORCE
	@$(STAMP) $@ --files $(GRADE100_VIEW_FILES)

endif

# ----------------------------------------------------------------------------
# Clocks and ports
# ----------------------------------------------------------------------------

# Insertion and skew per clock, then the report's sinks against every
# register clock pin of the database, spare flops included. The sink check
# runs even when a clock misses its limits.
GRADE100_SINK_OPTIONS = --odb $(GRADE100_FINAL_ODB) --sinks $(GRADE100_REPORTS)/7_final_sinks.txt \
                        --spares $(GRADE100_SPARES_REPORT) --sram-master $(SRAM_MASTER) \
                        $(addprefix --skip ,$(OCC_INSTANCES))

grade100-signoff-clocks: $(GRADE100_SPEF)
	@mkdir -p $(GRADE100_REPORTS); \
	rm -f $(GRADE100_REPORTS)/7_final_sinks.txt; \
	status=0; \
	$(GRADE100_VIEWS) CLOCK_ODB=$(GRADE100_FINAL_ODB) CLOCK_SPEF=$(GRADE100_EXTRACT_DIR)/ss.spef \
	    FUNC_SDC=$(GRADE100_FUNC_SDC) CLOCK_REPORT=$(GRADE100_REPORTS)/7_final_sinks.txt \
	    $(GRADE100_OPENROAD) flow/clock_report.tcl 2>&1 | tee $(GRADE100_REPORTS)/7_final_clocks.txt || status=1; \
	$(GRADE100_PYTHON) grade/clock_sinks.py $(GRADE100_SINK_OPTIONS) 2>&1 | grep -v ORD-0039 \
	    | tee $(GRADE100_REPORTS)/7_final_clock_sinks.txt || status=1; \
	exit $$status

grade100-signoff-ports: $(GRADE100_SPEF)
	mkdir -p $(GRADE100_REPORTS)
	$(GRADE100_VIEWS) PORT_DB=$(GRADE100_FINAL_ODB) PORT_SDC=$(GRADE100_FUNC_SDC) \
	    PORT_SPEF_SLOW=$(GRADE100_EXTRACT_DIR)/ss.spef PORT_SPEF_FAST=$(GRADE100_EXTRACT_DIR)/ff.spef \
	    $(OPENROAD) -no_init -no_splash -exit constraints/port_external.tcl 2>&1 \
	    | tee $(GRADE100_REPORTS)/7_final_port_external.txt

# Leaf arrivals of the grade's tree at placement estimates against those of
# its routed layout. The tables are removed first, so that a failed run
# cannot leave an earlier table for the comparison.
grade100-signoff-clock-drift: $(GRADE100_SPEF)
	mkdir -p $(GRADE100_REPORTS)
	rm -f $(GRADE100_REPORTS)/5_cts_branches.csv $(GRADE100_REPORTS)/7_final_branches.csv
	$(GRADE100_VIEWS) CLOCK_ODB=$(GRADE100_DIR)/5_cts.odb FUNC_SDC=$(GRADE100_FUNC_SDC) \
	    BRANCH_REPORT=$(GRADE100_REPORTS)/5_cts_branches.csv $(GRADE100_OPENROAD) flow/clock_branches.tcl 2>&1 | tail -n 1
	$(GRADE100_VIEWS) CLOCK_ODB=$(GRADE100_FINAL_ODB) CLOCK_SPEF=$(GRADE100_EXTRACT_DIR)/ss.spef \
	    FUNC_SDC=$(GRADE100_FUNC_SDC) BRANCH_REPORT=$(GRADE100_REPORTS)/7_final_branches.csv \
	    $(GRADE100_OPENROAD) flow/clock_branches.tcl 2>&1 | tail -n 1
	$(PYTHON) flow/clock_drift.py $(GRADE100_REPORTS)/5_cts_branches.csv $(GRADE100_REPORTS)/7_final_branches.csv \
	    --csv $(GRADE100_REPORTS)/7_final_clock_drift.csv --source "$(GRADE100_DIR)" \
	    2>&1 | tee $(GRADE100_REPORTS)/7_final_clock_drift.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

grade100-signoff-utilisation: grade100-utilisation

grade100-signoff-gds-antenna: $(GRADE100_FINAL_GDS) test-gds-antenna
	mkdir -p $(GRADE100_REPORTS)
	$(PYTHON) flow/gds_antenna.py --gds $(GRADE100_FINAL_GDS) --def $(GRADE100_DIR)/7_final.def \
	    --lefs "$(TECH_LEF) $(addprefix $(GRADE100_DIR)/views/,$(notdir $(CELL_LEF_KIT)) $(SRAM_MASTER).lef)" \
	    --cell-gds "$(CELL_GDS) $(SRAM_GDS)" --tech-lef $(TECH_LEF) --layer-map $(LAYER_MAP) --margin-pct 10 \
	    --report $(GRADE100_REPORTS)/7_final_gds_antenna.rpt

grade100-signoff-sram-nets: $(GRADE100_FINAL_ODB)
	mkdir -p $(GRADE100_REPORTS)
	$(GRADE100_VIEWS) $(GRADE100_PYTHON) flow/sram_nets.py --odb $(GRADE100_FINAL_ODB) --master $(SRAM_MASTER) \
	    --csv $(GRADE100_REPORTS)/7_final_sram_nets.csv 2>&1 | tee $(GRADE100_REPORTS)/7_final_sram_nets.txt

# The grade's placement on the stitch's order and the final layout on its
# own, both on the grade's own chains. Where the routing fix stage moves
# scan flops (GRADE100_PLACE_HOPS = report), a hop that the move mends on
# the final layout is still over its bound on the placement, whose check
# is then reported and does not decide; the final layout's always does.
GRADE100_PLACE_HOPS      ?= check
GRADE100_SCAN_HOP_BOUNDS  = --chains $(GRADE100_CHAINS) \
                            --bound $(SCAN_HOP_BOUND_UM) --port-bound $(SCAN_PORT_HOP_BOUND_UM) \
                            $(addprefix --domain-bound ,$(SCAN_HOP_DOMAIN_BOUNDS))

grade100-signoff-scan-hops: $(GRADE100_FINAL_ODB)
	@mkdir -p $(GRADE100_REPORTS); \
	status=0; \
	case "$(GRADE100_PLACE_HOPS)" in check|report) ;; \
	    *) echo "grade100-signoff-scan-hops: FAIL, GRADE100_PLACE_HOPS is '$(GRADE100_PLACE_HOPS)', not check or report"; exit 1;; \
	esac; \
	$(GRADE100_VIEWS) $(GRADE100_PYTHON) flow/scan_hops.py --odb $(GRADE100_DIR)/4_place.odb \
	    --order $(GRADE100_DIR)/scan_chains.order $(GRADE100_SCAN_HOP_BOUNDS) \
	    2>&1 | tee $(GRADE100_REPORTS)/4_place_scan_hops.txt || status=1; \
	if [ $$status -ne 0 ] && [ "$(GRADE100_PLACE_HOPS)" = report ]; then \
	    echo "grade100-signoff-scan-hops: the placement's hops on the stitch's order are reported only"; status=0; \
	fi; \
	$(GRADE100_VIEWS) $(GRADE100_PYTHON) flow/scan_hops.py --odb $(GRADE100_FINAL_ODB) \
	    --order $(GRADE100_FINAL_ORDER) $(GRADE100_SCAN_HOP_BOUNDS) \
	    2>&1 | tee $(GRADE100_REPORTS)/7_final_scan_hops.txt || status=1; \
	exit $$status

# Die and every pin of the abstract against release 1.0's. It is read in
# the recipe only, so that this step never starts a 1.0 rule beside the
# 1.0 group of the sign-off, which makes it ahead of the groups.
grade100-signoff-lef: $(GRADE100_HANDOFF_DIR)/iprx.lef
	mkdir -p $(GRADE100_CHECK_DIR)
	$(PYTHON) grade/lef_compare.py --lef $(GRADE100_HANDOFF_DIR)/iprx.lef --reference $(GRADE100_LEF_REF) \
	    --csv $(GRADE100_CHECK_DIR)/lef_pins.csv 2>&1 | tee $(GRADE100_CHECK_DIR)/lef_compare.txt

# 1.0's abstract against itself, once as it stands and once with a pin
# moved by a track, which must fail
GRADE100_LEF_TEST_DIR = $(GRADE100_DIR)/lef_test

grade100-lef-test:
	@mkdir -p $(GRADE100_LEF_TEST_DIR); \
	status=0; \
	if ! $(PYTHON) grade/lef_compare.py --lef $(GRADE100_LEF_REF) --reference $(GRADE100_LEF_REF) \
	        > $(GRADE100_LEF_TEST_DIR)/same.txt 2>&1; then \
	    cat $(GRADE100_LEF_TEST_DIR)/same.txt; \
	    echo "grade100-lef-test: FAIL, the abstract did not match itself"; status=1; \
	fi; \
	if $(PYTHON) grade/lef_compare.py --lef $(GRADE100_LEF_REF) --reference $(GRADE100_LEF_REF) \
	        --move-pin 'fe_data[0]' > $(GRADE100_LEF_TEST_DIR)/moved.txt 2>&1; then \
	    echo "grade100-lef-test: FAIL, a moved pin passed"; status=1; \
	fi; \
	cat $(GRADE100_LEF_TEST_DIR)/moved.txt; \
	[ $$status -eq 0 ] && echo "grade100-lef-test: the abstract matched itself and the moved pin failed"; \
	exit $$status

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

# The spare flops are scan flops on no chain, which the shift simulation
# refuses. They drive nothing, so they are taken out of the netlist that it
# simulates.
GRADE100_SCAN_DIR = $(GRADE100_DIR)/scan_netlist

grade100-signoff-scan: $(GRADE100_FINAL_ODB)
	mkdir -p $(GRADE100_SCAN_DIR)
	rm -f $(GRADE100_SCAN_DIR)/7_final.v $(GRADE100_SCAN_DIR)/7_final_chained.v
	SCAN_ODB=$(GRADE100_FINAL_ODB) SCAN_NETLIST=$(GRADE100_SCAN_DIR)/7_final.v \
	    $(GRADE100_OPENROAD) sim/scan_netlist.tcl > $(GRADE100_SCAN_DIR)/7_final_netlist.log 2>&1
	$(PYTHON) grade/scan_spares.py --netlist $(GRADE100_SCAN_DIR)/7_final.v --spares $(GRADE100_SPARES_REPORT) \
	    --out $(GRADE100_SCAN_DIR)/7_final_chained.v
	$(GRADE100_VIEWS) $(PYTHON) sim/scan_shift_sim.py --netlist $(GRADE100_SCAN_DIR)/7_final_chained.v \
	    --chains $(GRADE100_CHAINS) --order $(GRADE100_FINAL_ORDER) --out $(GRADE100_SCAN_OUT)

# The simulations take their root from their own location and their clock
# periods from that root's design.json, so the grade's copy must carry the
# grade's periods. Each run is held to them and to the number of trigger
# phases from its summary.
GRADE100_LCLK_PS    = $(shell $(PYTHON) -c 'import json; print(round(1000 * {c["port"]: c["period_ns"] for c in json.load(open("$(GRADE100_DESIGN)"))["clocks"]}["lclk"]))')
GRADE100_OCC_PHASES = 200

GRADE100_OCC_CHECK  = awk -v rxclk=$(GRADE100_PERIOD_PS) -v lclk=$(GRADE100_LCLK_PS) -v phases=$(GRADE100_OCC_PHASES) \
                      'BEGIN { expected["rxclk"] = rxclk; expected["lclk"] = lclk } \
                       $$2 == "period" { seen[$$1] = 1; \
                           if ($$3 != expected[$$1] || $$6 != phases "/" phases) { bad = 1; \
                               print "grade100-occ: FAIL " $$1 " at " $$3 " ps, " $$6 " phases passed, expected " expected[$$1] " ps, " phases "/" phases } \
                           else print "grade100-occ: " $$1 " at " $$3 " ps, " $$6 " phases passed" } \
                       END { if (!seen["rxclk"] || !seen["lclk"]) { print "grade100-occ: FAIL " FILENAME " gives no rxclk or lclk"; exit 1 } \
                             exit bad }'

grade100-signoff-occ: grade100-rtl
	$(PYTHON) $(GRADE100_SRC)/sim/occ_sim.py --out build/sims/grade100_occ
	$(GRADE100_OCC_CHECK) $(GRADE100_SRC)/build/sims/grade100_occ/occ_summary.txt

grade100-signoff-reset: grade100-rtl
	$(PYTHON) $(GRADE100_SRC)/sim/reset_sim.py --out build/sims/grade100_reset

# ----------------------------------------------------------------------------
# Spare cells for the integrators
# ----------------------------------------------------------------------------

grade100-spare-list: $(GRADE100_HANDOFF_DIR)/spare_cells.csv

ifneq ($(BUILD_DIR),$(GRADE100_DIR))
$(GRADE100_HANDOFF_DIR)/spare_cells.csv: $(GRADE100_FINAL_ODB) $(GRADE100_SPARES_REPORT) grade/spare_list.py
	mkdir -p $(@D) $(GRADE100_LOGS)
	$(GRADE100_PYTHON) grade/spare_list.py --odb $(GRADE100_FINAL_ODB) --spares $(GRADE100_SPARES_REPORT) \
	    --csv $@ 2>&1 | grep -v ORD-0039 | tee $(GRADE100_LOGS)/handoff_spares.log
endif

# ----------------------------------------------------------------------------
# Hand-off views of 2.0
# ----------------------------------------------------------------------------

GRADE100_MODEL_SDC_FILES = $(addprefix $(GRADE100_MODEL_SDC_DIR)/,$(notdir $(GRADE100_SDC)))
GRADE100_HANDOFF_MODELS  = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(GRADE100_HANDOFF_DIR)/iprx_$(mode)_$(corner).lib))
GRADE100_HANDOFF_SDC     = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(GRADE100_HANDOFF_DIR)/iprx_$(mode)_$(corner).sdc))
GRADE100_HANDOFF_SPEF    = $(foreach corner,$(HANDOFF_CORNERS),$(GRADE100_HANDOFF_DIR)/iprx_$(corner).spef)
GRADE100_HANDOFF_OCC     = $(GRADE100_HANDOFF_DIR)/occ_results.csv $(GRADE100_HANDOFF_DIR)/occ_summary.txt
GRADE100_HANDOFF_VIEWS   = $(GRADE100_HANDOFF_DIR)/iprx.gds $(GRADE100_HANDOFF_DIR)/iprx.lef $(GRADE100_HANDOFF_DIR)/iprx.v \
                           $(GRADE100_HANDOFF_DIR)/iprx_pg.v $(GRADE100_HANDOFF_MODELS) $(GRADE100_HANDOFF_SDC) \
                           $(GRADE100_HANDOFF_SPEF) $(GRADE100_HANDOFF_OCC) $(GRADE100_HANDOFF_DIR)/spare_cells.csv
GRADE100_MODEL_CHECKS    = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CHECK_CORNERS),$(GRADE100_CHECK_DIR)/model_$(mode)_$(corner)/model.csv))
GRADE100_NETLIST_CHECKS  = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CHECK_CORNERS),$(GRADE100_CHECK_DIR)/model_$(mode)_$(corner)/netlist.txt))

grade100-handoff: grade100-handoff-views grade100-check-views

grade100-handoff-views: $(GRADE100_HANDOFF_VIEWS)

ifneq ($(BUILD_DIR),$(GRADE100_DIR))

# Layout, abstract and netlists
$(GRADE100_HANDOFF_DIR)/iprx.gds: $(GRADE100_FINAL_GDS)
	mkdir -p $(@D)
	cp $(GRADE100_FINAL_GDS) $@

$(GRADE100_HANDOFF_DIR)/iprx.lef $(GRADE100_HANDOFF_DIR)/pin_map.csv &: $(GRADE100_FINAL_ODB) flow/handoff_lef.py
	mkdir -p $(GRADE100_HANDOFF_DIR) $(GRADE100_LOGS)
	$(GRADE100_VIEWS) $(GRADE100_PYTHON) flow/handoff_lef.py --odb $(GRADE100_FINAL_ODB) \
	    --lef $(GRADE100_HANDOFF_DIR)/iprx.lef --pin-map $(GRADE100_HANDOFF_DIR)/pin_map.csv \
	    --horizontal $(PIN_LAYER_H) --vertical $(PIN_LAYER_V) 2>&1 | tee $(GRADE100_LOGS)/handoff_lef.log

$(GRADE100_HANDOFF_DIR)/iprx.v: $(GRADE100_FINAL_ODB)
	mkdir -p $(@D)
	cp $(GRADE100_FINAL_NETLIST) $@

$(GRADE100_HANDOFF_DIR)/iprx_pg.v: $(GRADE100_FINAL_ODB) flow/handoff_netlist.tcl
	mkdir -p $(@D) $(GRADE100_LOGS)
	$(GRADE100_VIEWS) FINAL_ODB=$(GRADE100_FINAL_ODB) HANDOFF_NETLIST=$@ \
	    $(GRADE100_OPENROAD) flow/handoff_netlist.tcl 2>&1 | tee $(GRADE100_LOGS)/handoff_netlist.log

$(GRADE100_HANDOFF_SPEF) &: $(GRADE100_SPEF)
	mkdir -p $(GRADE100_HANDOFF_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(GRADE100_EXTRACT_DIR)/$$corner.spef $(GRADE100_HANDOFF_DIR)/iprx_$$corner.spef || exit 1; \
	done

# Constraints for the models, from the grade's own, without the partners'
# drivers and loads
$(GRADE100_MODEL_SDC_DIR)/%.sdc: $(GRADE100_SDC_DIR)/%.sdc
	mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' $< > $@
	! grep -n 'set_driving_cell\|set_load' $@

# Timing models and resolved constraints, each in a session of its own
# corner. The scripts read FINAL_ODB, which the Makefile exports as 1.0's,
# so every recipe sets it to the grade's.
# $(1) mode, $(2) corner
define grade100_handoff_rules
$(GRADE100_HANDOFF_DIR)/iprx_$(1)_$(2).lib: $(GRADE100_FINAL_ODB) $(GRADE100_SPEF) $(GRADE100_MODEL_SDC_FILES) \
        $(GRADE100_VIEWS_STAMP) flow/handoff.tcl
	mkdir -p $$(@D) $(GRADE100_LOGS)
	$(GRADE100_VIEWS) FINAL_ODB=$(GRADE100_FINAL_ODB) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODEL=$$@ \
	    HANDOFF_SPEF=$(GRADE100_EXTRACT_DIR)/$(2).spef HANDOFF_SDC=$(GRADE100_MODEL_SDC_DIR)/iprx_$(1).sdc \
	    $(GRADE100_OPENROAD) flow/handoff.tcl 2>&1 | tee $(GRADE100_LOGS)/handoff_$(1)_$(2).log

$(GRADE100_HANDOFF_DIR)/iprx_$(1)_$(2).sdc: $(GRADE100_FINAL_ODB) $(GRADE100_SPEF) $(GRADE100_SDC) \
        $(GRADE100_VIEWS_STAMP) flow/handoff_sdc.tcl
	mkdir -p $$(@D) $(GRADE100_LOGS)
	$(GRADE100_VIEWS) FINAL_ODB=$(GRADE100_FINAL_ODB) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	    HANDOFF_SDC=$(GRADE100_SDC_DIR)/iprx_$(1).sdc HANDOFF_SDC_OUT=$$@ HANDOFF_SPEF=$(GRADE100_EXTRACT_DIR)/$(2).spef \
	    $(GRADE100_OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(GRADE100_LOGS)/handoff_sdc_$(1)_$(2).log
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call grade100_handoff_rules,$(mode),$(corner)))))

# OCC capture pulses of the grade's RTL, at the grade's periods
GRADE100_OCC_SOURCES = $(GRADE100_SRC)/sim/occ_sim.py $(GRADE100_SRC)/sim/occ_tb.sv $(GRADE100_SRC)/design.json \
                       $(wildcard $(GRADE100_SRC)/rtl/*.sv)

$(GRADE100_HANDOFF_OCC) &: $(GRADE100_OCC_SOURCES) | grade100-rtl
	mkdir -p $(GRADE100_HANDOFF_DIR)
	$(PYTHON) $(GRADE100_SRC)/sim/occ_sim.py --out build/sims/grade100_handoff_occ \
	    | tee $(GRADE100_HANDOFF_DIR)/occ_summary.txt.tmp
	$(GRADE100_OCC_CHECK) $(GRADE100_SRC)/build/sims/grade100_handoff_occ/occ_summary.txt
	cp $(GRADE100_SRC)/build/sims/grade100_handoff_occ/occ_results.csv $(GRADE100_HANDOFF_DIR)/occ_results.csv
	mv $(GRADE100_HANDOFF_DIR)/occ_summary.txt.tmp $(GRADE100_HANDOFF_DIR)/occ_summary.txt

endif

# ----------------------------------------------------------------------------
# Hand-off checks of 2.0
# ----------------------------------------------------------------------------

# The netlist test shortens rxclk by 1% in a copy of the resolved SDC, as
# for 1.x, whose SDC writes the period with four decimals
GRADE100_TEST_PERIOD     = $(shell $(PYTHON) -c 'print(f"{$(GRADE100_RXCLK_NS):.4f}")')
GRADE100_TEST_BAD_PERIOD = $(shell $(PYTHON) -c 'print(f"{$(GRADE100_RXCLK_NS) * 0.99:.4f}")')

grade100-check-views: grade100-check-views-lef grade100-check-views-readers grade100-check-views-model \
        grade100-check-views-netlist grade100-check-views-netlist-test

grade100-check-views-lef: $(GRADE100_HANDOFF_DIR)/iprx.lef $(GRADE100_HANDOFF_DIR)/iprx.gds
	mkdir -p $(GRADE100_CHECK_DIR)
	klayout -zz -r flow/check_views_lef.py -rd gds=$(GRADE100_HANDOFF_DIR)/iprx.gds \
	    -rd lef=$(GRADE100_HANDOFF_DIR)/iprx.lef 2>&1 | tee $(GRADE100_CHECK_DIR)/lef.txt

grade100-check-views-readers: $(GRADE100_HANDOFF_DIR)/iprx.lef $(GRADE100_HANDOFF_MODELS) $(GRADE100_HANDOFF_DIR)/iprx.v \
        $(GRADE100_HANDOFF_DIR)/iprx_pg.v $(GRADE100_FINAL_ODB) flow/check_views_top.v
	mkdir -p $(GRADE100_CHECK_DIR)
	$(GRADE100_VIEWS) $(PYTHON) flow/check_views.py --lef $(GRADE100_HANDOFF_DIR)/iprx.lef --top flow/check_views_top.v \
	    --odb $(GRADE100_FINAL_ODB) --netlist $(GRADE100_HANDOFF_DIR)/iprx.v --pg-netlist $(GRADE100_HANDOFF_DIR)/iprx_pg.v \
	    --out $(GRADE100_CHECK_DIR)/readers --openroad $(OPENROAD) --yosys $(YOSYS) $(GRADE100_HANDOFF_MODELS) \
	    2>&1 | tee $(GRADE100_CHECK_DIR)/readers.txt

ifneq ($(BUILD_DIR),$(GRADE100_DIR))

# $(1) mode, $(2) corner
define grade100_check_model_rules
$(GRADE100_CHECK_DIR)/model_$(1)_$(2)/block.csv: $(GRADE100_FINAL_ODB) $(GRADE100_SPEF) $(GRADE100_SDC) \
        $(GRADE100_VIEWS_STAMP) flow/check_views_model.tcl flow/check_views_ports.tcl
	mkdir -p $$(@D)
	$(GRADE100_VIEWS) FINAL_ODB=$(GRADE100_FINAL_ODB) CHECK_VIEW=block CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	    CHECK_DIR=$$(@D) CHECK_SPEF=$(GRADE100_EXTRACT_DIR)/$(2).spef CHECK_SDC=$(GRADE100_SDC_DIR)/iprx_$(1).sdc \
	    $(GRADE100_OPENROAD) flow/check_views_model.tcl > $$(@D)/block.log 2>&1

$(GRADE100_CHECK_DIR)/model_$(1)_$(2)/netlist.txt: $(GRADE100_CHECK_DIR)/model_$(1)_$(2)/block.csv \
        $(GRADE100_HANDOFF_DIR)/iprx.v $(GRADE100_HANDOFF_DIR)/iprx_$(2).spef $(GRADE100_HANDOFF_DIR)/iprx_$(1)_$(2).sdc \
        flow/check_views_netlist.tcl flow/check_views_ports.tcl
	$(GRADE100_VIEWS) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$$(@D) CHECK_NETLIST=$(GRADE100_HANDOFF_DIR)/iprx.v \
	    CHECK_SPEF=$(GRADE100_HANDOFF_DIR)/iprx_$(2).spef CHECK_SDC=$(GRADE100_HANDOFF_DIR)/iprx_$(1)_$(2).sdc \
	    $(STA) -exit -no_init -no_splash -threads $(GRADE100_THREADS) flow/check_views_netlist.tcl > $$(@D)/netlist.log 2>&1

$(GRADE100_CHECK_DIR)/model_$(1)_$(2)/model.csv: $(GRADE100_CHECK_DIR)/model_$(1)_$(2)/block.csv \
        $(GRADE100_HANDOFF_DIR)/iprx_$(1)_$(2).lib flow/check_views_model.tcl flow/check_views_ports.tcl flow/check_views_top.v
	$(GRADE100_VIEWS) CHECK_VIEW=model CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$$(@D) \
	    CHECK_LIB=$(GRADE100_HANDOFF_DIR)/iprx_$(1)_$(2).lib CHECK_TOP=flow/check_views_top.v \
	    $(STA) -exit -no_init -no_splash -threads $(GRADE100_THREADS) flow/check_views_model.tcl > $$(@D)/model.log 2>&1
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call grade100_check_model_rules,$(mode),$(corner)))))

endif

grade100-check-views-netlist: $(GRADE100_NETLIST_CHECKS)
	cat $(GRADE100_NETLIST_CHECKS) | tee $(GRADE100_CHECK_DIR)/netlist.txt

grade100-check-views-netlist-test: $(GRADE100_CHECK_DIR)/model_func_ss/block.csv $(GRADE100_HANDOFF_DIR)/iprx.v \
        $(GRADE100_HANDOFF_DIR)/iprx_ss.spef $(GRADE100_HANDOFF_DIR)/iprx_func_ss.sdc flow/check_views_netlist.tcl \
        flow/check_views_ports.tcl flow/test_check_views_netlist.sh
	$(GRADE100_VIEWS) HANDOFF_DIR=$(GRADE100_HANDOFF_DIR) BLOCK_DIR=$(GRADE100_CHECK_DIR)/model_func_ss TEST_MODE=func \
	    TEST_CORNER=ss TEST_PERIOD=$(GRADE100_TEST_PERIOD) TEST_BAD_PERIOD=$(GRADE100_TEST_BAD_PERIOD) \
	    TEST_DIR=$(GRADE100_CHECK_DIR)/netlist_test STA=$(STA) THREADS=$(GRADE100_THREADS) \
	    bash flow/test_check_views_netlist.sh | tee $(GRADE100_CHECK_DIR)/netlist_test.txt

grade100-check-views-model: $(GRADE100_MODEL_CHECKS) flow/check_views_model.py
	$(PYTHON) flow/check_views_model.py --tolerance $(MODEL_TOLERANCE) \
	    $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CHECK_CORNERS),--run $(mode) $(corner) $(GRADE100_CHECK_DIR)/model_$(mode)_$(corner))) \
	    | tee $(GRADE100_CHECK_DIR)/model.txt
