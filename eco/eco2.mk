# ============================================================================
# eco2.mk    ECO 2, power and area recovery on the 1.1 layout
# ============================================================================

ECO2_BASE       = build/iprx_eco1
ECO2_DIR        = build/iprx_eco2
ECO2_WORK       = $(ECO2_DIR)/eco
ECO2_REPORTS    = $(ECO2_DIR)/reports
ECO2_START      = $(ECO2_BASE)/7_final.odb
ECO2_START_SPEF = $(ECO2_BASE)/spef

ECO2_EDIT_ODB   = $(ECO2_DIR)/eco2_1_edit.odb
ECO2_ROUTE_ODB  = $(ECO2_DIR)/eco2_2_route.odb
ECO2_REPAIR_ODB = $(ECO2_DIR)/eco2_3_repair.odb
ECO2_PATCH_ODB  = $(ECO2_DIR)/eco2_4_patch.odb
ECO2_FINAL_ODB  = $(ECO2_DIR)/7_final.odb
ECO2_FINAL_GDS  = $(ECO2_DIR)/7_final.gds

ECO2_CLASSES    = $(ECO2_WORK)/classes.tsv
ECO2_SWAPS      = $(ECO2_WORK)/swaps.txt
ECO2_CHAINS     = $(ECO2_WORK)/chains.txt
ECO2_DIODES     = $(ECO2_WORK)/diodes.txt
ECO2_ENV        = BUILD_DIR=$(ECO2_DIR) $(ECO1_VIEWS) ECO2_START=$(ECO2_START)

# Setup slack floor of a downsized cell's paths at ss on 1.1's extracted
# wires: the largest drift from placement estimates to extraction among
# endpoints under 6 ns on 1.1 (0.156 ns rxclk, 0.160 ns lclk), rounded up
export ECO2_FLOOR_NS       = 0.20
# The design's 0.75 ns less the repair's 20% margin
export ECO2_SLEW_LIMIT_NS  = 0.60
# Hold slack at ff under which an endpoint may not lose slack to a swap,
# the hold repair's own margin
export ECO2_HOLD_FLOOR_NS  = 0.10
# Chain masters in order of least ss delay per ff delay given up, measured
# in place of a dlygate4sd3_1 (run record "Power and area recovery")
export ECO2_CHAIN_MASTERS  = sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s18_1 \
                             sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 \
                             sky130_fd_sc_hd__buf_1
export ECO2_REPAIR_ROUNDS  = 4
# Repeater of a slew miss whose driver keeps its 1.1 master
export ECO2_REPEATER       = sky130_fd_sc_hd__buf_4

ECO2_MODES      = func capture shift
MODE_SDC_ports  = eco/eco2_ports.sdc

.PHONY: eco2-chain-masters eco2 eco2-build eco2-plan eco2-edit eco2-route eco2-repair eco2-patch eco2-check eco2-drift eco2-estimate eco2-power

eco2:        $(ECO2_FINAL_GDS) eco2-check
eco2-build:  $(ECO2_FINAL_GDS)
eco2-plan:   $(ECO2_SWAPS) $(ECO2_CHAINS) $(ECO2_DIODES)
eco2-edit:   $(ECO2_EDIT_ODB)
eco2-route:  $(ECO2_ROUTE_ODB)
eco2-repair: $(ECO2_REPAIR_ODB)
eco2-patch:  $(ECO2_PATCH_ODB)

include eco/eco2_checks.mk

# ----------------------------------------------------------------------------
# Classes and plan
# ----------------------------------------------------------------------------

$(ECO2_CLASSES): $(ECO2_START) $(ECO1_SPEF) eco/eco2_power.py
	mkdir -p $(@D)
	$(OPENROAD) -python -exit -no_splash -threads $(THREADS) eco/eco2_power.py --odb $(ECO2_START) \
	    --write-classes $@.tmp > $(ECO2_WORK)/classes.log 2>&1
	mv $@.tmp $@

ECO2_PLAN_ENV = $(ECO2_ENV) ECO2_CLASSES=$(ECO2_CLASSES) ECO2_SPEF_SS=$(ECO2_START_SPEF)/ss.spef \
                ECO2_SPEF_FF=$(ECO2_START_SPEF)/ff.spef
ECO2_CHECK_ENV = $(ECO2_ENV) ECO2_CLASSES=$(ECO2_CLASSES) ECO2_SPEF_SS=$(ECO2_DIODE_SPEF)/ss.spef \
                 ECO2_SPEF_FF=$(ECO2_DIODE_SPEF)/ff.spef ECO2_DIODES_IN=$(ECO2_WORK)/diodes_antenna.txt
ECO2_PLAN_TCL = eco/eco2_procs.tcl

# Greedy downsizing in func, then the chains on that list
$(ECO2_WORK)/swaps_size.txt: $(ECO2_CLASSES) $(ECO2_START) eco/eco2_size.tcl $(ECO2_PLAN_TCL) $(SDC_FILES)
	$(ECO2_PLAN_ENV) ECO2_STEP=size ECO2_SDC=$(MODE_SDC_func) ECO2_SWAPS_IN= ECO2_CHAINS_IN= ECO2_DIODES_IN= ECO2_SWAPS_OUT=$@ \
	    $(OPENROAD_RUN) eco/eco2_size.tcl > $(ECO2_WORK)/size.log 2>&1 || { tail -n 5 $(ECO2_WORK)/size.log; exit 1; }
	grep '^eco2:' $(ECO2_WORK)/size.log

$(ECO2_WORK)/chains_0.txt: $(ECO2_WORK)/swaps_size.txt eco/eco2_chains.tcl $(ECO2_PLAN_TCL) $(SDC_FILES)
	mkdir -p $(ECO2_REPORTS)
	$(ECO2_PLAN_ENV) ECO2_SWAPS_IN=$< ECO2_CHAIN_REPORT=$(ECO2_REPORTS)/eco2_chains.txt ECO2_CHAINS_OUT=$@ \
	    $(OPENROAD_RUN) eco/eco2_chains.tcl > $(ECO2_WORK)/chains.log 2>&1 || { tail -n 5 $(ECO2_WORK)/chains.log; exit 1; }
	grep '^eco2:' $(ECO2_WORK)/chains.log

# Antenna ratios on 1.1's wires with the flow's antenna margin, since a
# smaller drive has a smaller input gate. The first pass sizes a cell on a
# net near its ratio up within its family, the second takes back to 1.1
# whatever is still near. $(1) pass, $(2) swaps in, $(3) chains in,
# $(4) options
ECO2_ANTENNA_RPT = $(ECO2_WORK)/antenna_1.1.rpt

$(ECO2_ANTENNA_RPT): $(ECO2_START) eco/eco2_antenna.tcl
	mkdir -p $(@D)
	ECO2_START=$(ECO2_START) ECO2_ANTENNA_REPORT=$@.tmp \
	    $(OPENROAD_RUN) eco/eco2_antenna.tcl > $(ECO2_WORK)/antenna_1.1.log 2>&1 || { tail -n 5 $(ECO2_WORK)/antenna_1.1.log; exit 1; }
	mv $@.tmp $@

define eco2_antenna_rule
$(ECO2_WORK)/swaps_$(1).txt $(ECO2_WORK)/chains_$(1).txt $(ECO2_WORK)/diodes_$(1).txt &: $(2) $(3) $(4) $(ECO2_ANTENNA_RPT) eco/eco2_antenna.py
	mkdir -p $(ECO2_REPORTS)
	$(PYTHON) eco/eco2_antenna.py $(ECO2_ANTENNA_RPT) --margin-pct $(ANTENNA_MARGIN) --lef $(CELL_LEF) \
	    --tech-lef $(TECH_LEF) --diode-cell $(DIODE_CELL) $(5) \
	    --swaps $(2) $(ECO2_WORK)/swaps_$(1).txt --chains $(3) $(ECO2_WORK)/chains_$(1).txt \
	    --diodes $(4) $(ECO2_WORK)/diodes_$(1).txt | tee $(ECO2_REPORTS)/eco2_$(1).txt
endef

$(ECO2_WORK)/diodes_none.txt:
	mkdir -p $(@D)
	: > $@

$(eval $(call eco2_antenna_rule,antenna_resize,$(ECO2_WORK)/swaps_size.txt,$(ECO2_WORK)/chains_0.txt,$(ECO2_WORK)/diodes_none.txt,--resize))
$(eval $(call eco2_antenna_rule,antenna,$(ECO2_WORK)/swaps_antenna_resize.txt,$(ECO2_WORK)/chains_antenna_resize.txt,$(ECO2_WORK)/diodes_antenna_resize.txt,))

# 1.1's parasitics with the planned diodes, for the checks below
ECO2_DIODE_SPEF = $(ECO2_WORK)/spef_diodes

$(ECO2_DIODE_SPEF)/%.spef: $(ECO2_START_SPEF)/%.spef $(ECO2_WORK)/diodes_antenna.txt eco/eco2_spef_diodes.py
	mkdir -p $(@D)
	$(PYTHON) eco/eco2_spef_diodes.py $< $@.tmp --diodes $(ECO2_WORK)/diodes_antenna.txt --diode-cell $(DIODE_CELL)
	mv $@.tmp $@

# Setup in each mode and against the partners' trees at ss, then hold in each mode at ff, each step taking
# the lists of the one before. $(1) step, $(2) mode, $(3) swaps in,
# $(4) chains in
define eco2_check_rule
$(ECO2_WORK)/swaps_$(1)_$(2).txt: $(3) $(4) $(ECO2_DIODE_SPEF)/ss.spef eco/eco2_size.tcl $(ECO2_PLAN_TCL) $(SDC_FILES)
	$(ECO2_CHECK_ENV) ECO2_STEP=check ECO2_SDC=$(MODE_SDC_$(2)) ECO2_SWAPS_IN=$(3) ECO2_CHAINS_IN=$(4) \
	    ECO2_SWAPS_OUT=$$@ $(OPENROAD_RUN) eco/eco2_size.tcl > $(ECO2_WORK)/$(1)_$(2).log 2>&1 \
	    || { tail -n 5 $(ECO2_WORK)/$(1)_$(2).log; exit 1; }
	grep '^eco2:' $(ECO2_WORK)/$(1)_$(2).log
endef

define eco2_hold_rule
$(ECO2_WORK)/swaps_$(1)_$(2).txt $(ECO2_WORK)/chains_$(1)_$(2).txt &: $(3) $(4) $(ECO2_DIODE_SPEF)/ff.spef eco/eco2_hold.tcl $(ECO2_PLAN_TCL) $(SDC_FILES)
	$(ECO2_CHECK_ENV) ECO2_SDC=$(MODE_SDC_$(2)) ECO2_SWAPS_IN=$(3) ECO2_CHAINS_IN=$(4) \
	    ECO2_SWAPS_OUT=$(ECO2_WORK)/swaps_$(1)_$(2).txt ECO2_CHAINS_OUT=$(ECO2_WORK)/chains_$(1)_$(2).txt \
	    $(OPENROAD_RUN) eco/eco2_hold.tcl > $(ECO2_WORK)/$(1)_$(2).log 2>&1 \
	    || { tail -n 5 $(ECO2_WORK)/$(1)_$(2).log; exit 1; }
	grep '^eco2:' $(ECO2_WORK)/$(1)_$(2).log
endef

$(eval $(call eco2_check_rule,setup,func,$(ECO2_WORK)/swaps_antenna.txt,$(ECO2_WORK)/chains_antenna.txt))
$(eval $(call eco2_check_rule,setup,capture,$(ECO2_WORK)/swaps_setup_func.txt,$(ECO2_WORK)/chains_antenna.txt))
$(eval $(call eco2_check_rule,setup,shift,$(ECO2_WORK)/swaps_setup_capture.txt,$(ECO2_WORK)/chains_antenna.txt))
$(eval $(call eco2_check_rule,setup,ports,$(ECO2_WORK)/swaps_setup_shift.txt,$(ECO2_WORK)/chains_antenna.txt))
$(eval $(call eco2_hold_rule,hold,func,$(ECO2_WORK)/swaps_setup_ports.txt,$(ECO2_WORK)/chains_antenna.txt))
$(eval $(call eco2_hold_rule,hold,capture,$(ECO2_WORK)/swaps_hold_func.txt,$(ECO2_WORK)/chains_hold_func.txt))
$(eval $(call eco2_hold_rule,hold,shift,$(ECO2_WORK)/swaps_hold_capture.txt,$(ECO2_WORK)/chains_hold_capture.txt))

# A diode stays only while its gate keeps the master it was planned for
$(ECO2_SWAPS) $(ECO2_CHAINS) $(ECO2_DIODES) &: $(ECO2_WORK)/swaps_hold_shift.txt $(ECO2_WORK)/chains_hold_shift.txt \
                                             $(ECO2_WORK)/swaps_antenna.txt $(ECO2_WORK)/diodes_antenna.txt
	cp $(ECO2_WORK)/swaps_hold_shift.txt $(ECO2_SWAPS)
	cp $(ECO2_WORK)/chains_hold_shift.txt $(ECO2_CHAINS)
	awk 'FILENAME == ARGV[1] { planned[$$0] = 1; next } FILENAME == ARGV[2] { if ($$0 in planned) { name = $$1; gsub(/[{}]/, "", name); kept[name] = 1 }; next } \
	     $$1 in kept' $(ECO2_WORK)/swaps_antenna.txt $(ECO2_SWAPS) \
	    $(ECO2_WORK)/diodes_antenna.txt > $(ECO2_DIODES)
	@echo "eco2: $$(wc -l < $(ECO2_SWAPS)) cells downsized, $$(wc -l < $(ECO2_CHAINS)) chain cells swapped," \
	    "$$(wc -l < $(ECO2_DIODES)) planned diodes"

# ----------------------------------------------------------------------------
# Analysis reports
# ----------------------------------------------------------------------------

# Setup slack at placement estimates against extraction on 1.1, per clock
eco2-drift: $(ECO2_START)
	mkdir -p $(ECO2_REPORTS) $(ECO2_WORK)
	$(ECO2_ENV) ECO2_DRIFT_ODB=$(ECO2_START) ECO2_DRIFT_SDC=$(MODE_SDC_func) ECO2_DRIFT_SPEF=$(ECO2_START_SPEF)/ss.spef \
	    ECO2_DRIFT_OUT=$(ECO2_WORK)/drift_func.txt $(OPENROAD_RUN) eco/eco2_drift.tcl > $(ECO2_WORK)/drift.log 2>&1
	$(PYTHON) eco/eco2_drift.py $(ECO2_WORK)/drift_func.txt --near-ns 6 --source "1.1, func" \
	    | tee $(ECO2_REPORTS)/eco2_drift.txt

# Delay of candidate chain masters in place, at ss and ff, and the ratio
# of ss delay saved to ff delay given up against dlygate4sd3_1
eco2-chain-masters: $(ECO2_START) $(ECO1_SPEF)
	mkdir -p $(ECO2_REPORTS) $(ECO2_WORK)
	for corner in ss ff; do \
	    $(ECO2_ENV) ECO2_CORNER=$$corner ECO2_START_SPEF=$(ECO2_START_SPEF) ECO2_MASTERS_OUT=$(ECO2_WORK)/masters_$$corner.txt \
	        $(OPENROAD_RUN) eco/eco2_chain_masters.tcl > $(ECO2_WORK)/masters_$$corner.log 2>&1 || exit 1; \
	done
	join <(sort -k2,2 $(ECO2_WORK)/masters_ss.txt | awk '{print $$2, $$3, $$4}') \
	     <(sort -k2,2 $(ECO2_WORK)/masters_ff.txt | awk '{print $$2, $$3}') \
	    | awk 'BEGIN { printf "%-16s %9s %9s %7s %8s\n", "master", "ss_ns", "ff_ns", "width", "ss/ff" } \
	           { printf "%-16s %+9.4f %+9.4f %7.2f %8s\n", $$1, $$2, $$4, $$3, ($$4 < 0 ? sprintf("%.2f", $$2 / $$4) : "-") }' \
	    | tee $(ECO2_REPORTS)/eco2_chain_masters.txt

# Power of the plan on the activity of the 1.1 sign-off run, which must
# have been run in this build
ECO2_ACTIVITY = build/signoff/iprx-eco1
eco2-estimate: $(ECO2_SWAPS) $(ECO2_CHAINS) $(ECO2_DIODES)
	test -f $(ECO2_ACTIVITY)/activity/activity.tcl
	$(ECO2_ENV) ECO2_SPEF_TT=$(ECO2_START_SPEF)/tt.spef ECO2_ACTIVITY_DIR=$(ECO2_ACTIVITY)/activity \
	    ECO2_PORTS_SDC=$(ECO2_ACTIVITY)/power/ports.sdc ECO2_SWAP_LISTS="$(ECO2_SWAPS) $(ECO2_CHAINS)" ECO2_DIODES=$(ECO2_DIODES) \
	    ECO2_ESTIMATE_OUT=$(ECO2_REPORTS)/eco2_estimate.txt $(OPENROAD_RUN) eco/eco2_estimate.tcl \
	    > $(ECO2_WORK)/estimate.log 2>&1 || { tail -n 5 $(ECO2_WORK)/estimate.log; exit 1; }
	cat $(ECO2_REPORTS)/eco2_estimate.txt

# Power and area by class from a sign-off run's power table
# $(1) release, $(2) database, $(3) sign-off run folder
define eco2_power_rule
$(ECO2_REPORTS)/power_$(1).txt: $(2) $(3)/power/instances.tsv eco/eco2_power.py
	mkdir -p $(ECO2_REPORTS) $(ECO2_WORK)
	$(OPENROAD) -python -exit -no_splash -threads $(THREADS) eco/eco2_power.py --odb $(2) \
	    --write-classes $(ECO2_WORK)/classes_$(1).tsv > $(ECO2_WORK)/classes_$(1).log 2>&1
	$(PYTHON) eco/eco2_power.py --instances $(3)/power/instances.tsv --report $(3)/report.json \
	    --classes $(ECO2_WORK)/classes_$(1).tsv --table $$@ --summary $(ECO2_WORK)/summary_$(1).tsv \
	    $$(if $$(filter 1.2,$(1)),--compare $(ECO2_WORK)/summary_1.1.tsv)
endef

$(eval $(call eco2_power_rule,1.1,$(ECO2_START),build/signoff/iprx-eco1))
$(eval $(call eco2_power_rule,1.2,$(ECO2_FINAL_ODB),build/signoff/iprx-eco2))
$(ECO2_REPORTS)/power_1.2.txt: $(ECO2_REPORTS)/power_1.1.txt

eco2-power: $(ECO2_REPORTS)/power_1.1.txt $(ECO2_REPORTS)/power_1.2.txt

# ----------------------------------------------------------------------------
# Swaps, routing and repair on the 1.1 database
# ----------------------------------------------------------------------------

ECO2_STAGE_ENV = $(ECO2_ENV) ECO2_SWAPS=$(ECO2_SWAPS) ECO2_CHAINS=$(ECO2_CHAINS) ECO2_DIODES=$(ECO2_DIODES) \
                 ECO2_NETS_REPORT=$(ECO2_REPORTS)/eco2_nets.txt ECO2_TAKEN_BACK=$(ECO2_REPORTS)/eco2_taken_back.txt

$(ECO2_EDIT_ODB): $(ECO2_SWAPS) $(ECO2_CHAINS) $(ECO2_DIODES) $(ECO2_START) eco/eco2_edit.tcl $(ECO2_PLAN_TCL) \
                  eco/eco1_procs.tcl flow/eco_procs.tcl $(COMMON_TCL)
	mkdir -p $(ECO2_DIR)/logs $(ECO2_REPORTS)
	$(ECO2_STAGE_ENV) ECO2_EDIT_ODB=$@ $(OPENROAD_RUN) eco/eco2_edit.tcl 2>&1 | tee $(ECO2_DIR)/logs/eco2_1_edit.log

$(ECO2_ROUTE_ODB): $(ECO2_EDIT_ODB) eco/eco2_route.sh flow/6_2_access.py flow/6_2_unblock.tcl flow/6_2_droute.tcl
	$(ECO2_STAGE_ENV) ECO2_EDIT_ODB=$(ECO2_EDIT_ODB) ECO2_ROUTE_ODB=$@ OPENROAD_RUN="$(OPENROAD_RUN)" \
	    OPENROAD_PYTHON="$(OPENROAD) -python -exit -no_splash" \
	    bash eco/eco2_route.sh 2>&1 | tee $(ECO2_DIR)/logs/eco2_2_route.log

$(ECO2_REPAIR_ODB): $(ECO2_ROUTE_ODB) eco/eco2_repair.sh eco/eco2_repair.tcl eco/eco1_procs.tcl $(ECO2_PLAN_TCL) \
                    flow/6_2_check.tcl
	$(ECO2_STAGE_ENV) ECO2_ROUTE_ODB=$(ECO2_ROUTE_ODB) ECO2_REPAIR_ODB=$@ \
	    ECO2_REPAIR_NETS=$(ECO2_REPORTS)/eco2_repair_nets.txt \
	    OPENROAD_RUN="$(OPENROAD_RUN)" OPENROAD_PYTHON="$(OPENROAD) -python -exit -no_splash" \
	    bash eco/eco2_repair.sh 2>&1 | tee $(ECO2_DIR)/logs/eco2_3_repair.log

# The router lays the SRAM pin nets that it rewires as neighbours anew,
# and their landings on the macros' met4 pins need the flow's patch again
# (6 NS Metal and 12 m4.1 markers in the third run, which lacked it)
$(ECO2_PATCH_ODB): $(ECO2_REPAIR_ODB) flow/macro_pin_patch.py
	$(OPENROAD) -python -exit -no_splash flow/macro_pin_patch.py --odb $(ECO2_REPAIR_ODB) --out $@ \
	    --master $(SRAM_MASTER) --layer met4 --report $(ECO2_REPORTS)/eco2_patch.rpt 2>&1 | tee $(ECO2_DIR)/logs/eco2_4_patch.log

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

$(ECO2_FINAL_ODB): $(ECO2_PATCH_ODB) flow/7_finish.tcl $(COMMON_TCL)
	$(ECO2_ENV) PATCH_ODB=$(ECO2_PATCH_ODB) FINAL_ODB=$@ \
	    $(OPENROAD_RUN) flow/7_finish.tcl 2>&1 | tee $(ECO2_DIR)/logs/7_finish.log

$(ECO2_FINAL_GDS): $(ECO2_FINAL_ODB) flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def=$(ECO2_DIR)/7_final.def \
	    -rd gds=$@ -rd lefs="$(TECH_LEF) $(CELL_LEF) $(ECO1_SRAM_LEF)" \
	    -rd cell_gds="$(CELL_GDS) $(SRAM_GDS)" -rd layer_map=$(LAYER_MAP) 2>&1 | tee $(ECO2_DIR)/logs/7_gds.log

# ----------------------------------------------------------------------------
# Checks of the routed ECO
# ----------------------------------------------------------------------------

# Antenna, slew and capacitance counts on the extracted wires, and every
# cell at its 1.1 origin
$(ECO2_REPORTS)/eco2_counts.txt: $(ECO2_FINAL_ODB) flow/6_2_check.tcl
	$(ECO2_ENV) ECO_IN=$(ECO2_FINAL_ODB) ECO_ROUND=eco2 ECO_COUNT=$@.tmp ECO_SPEF=$(ECO2_WORK)/check_ss.spef \
	    $(OPENROAD_RUN) flow/6_2_check.tcl 2>&1 | tee $(ECO2_DIR)/logs/eco2_check.log
	mv $@.tmp $@

eco2-check: $(ECO2_REPORTS)/eco2_counts.txt
	@read antenna slew cap < $<; \
	echo "eco2: antenna nets $$antenna, slew misses $$slew, capacitance misses $$cap" | tee $(ECO2_REPORTS)/eco2_check.txt; \
	[ "$$antenna" -eq 0 ] && [ "$$slew" -eq 0 ] && [ "$$cap" -eq 0 ]

# ----------------------------------------------------------------------------
# Picture of the swapped cells for the run record
# ----------------------------------------------------------------------------

.PHONY: eco2-image eco2-repair-image

eco2-image: $(ECO2_FINAL_ODB) eco/eco2_image.py
	klayout -zz -r eco/eco2_image.py -rd def=$(ECO2_DIR)/7_final.def \
	    -rd lefs="$(CELL_LEF) $(ECO1_SRAM_LEF)" -rd swaps=$(ECO2_SWAPS) -rd chains=$(ECO2_CHAINS) \
	    -rd png=runs/eco2_swaps.png -rd width=1800

# The repair's changes, and a close view of bank 0's east pin edge, where
# the SRAM pin patch lands
eco2-repair-image: $(ECO2_FINAL_GDS) eco/eco2_repair_image.py
	klayout -zz -r eco/eco2_repair_image.py -rd def=$(ECO2_DIR)/7_final.def \
	    -rd lefs="$(CELL_LEF) $(ECO1_SRAM_LEF)" -rd swaps=$(ECO2_SWAPS) -rd png=runs/eco2_repair.png -rd width=1800 \
	    -rd gds=$(ECO2_FINAL_GDS) -rd window="430 880 465 910" -rd close_png=runs/eco2_sram_pins.png
