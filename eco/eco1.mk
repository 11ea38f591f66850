# ============================================================================
# eco1.mk    ECO 1, saturating error counters on the 1.0 layout
# ============================================================================

ECO1_BASE      = build/iprx
ECO1_SRC       = build/eco1/src
ECO1_DIR       = build/iprx_eco1
ECO1_WORK      = $(ECO1_DIR)/eco
ECO1_REPORTS   = $(ECO1_DIR)/reports
ECO1_START     = $(ECO1_BASE)/7_final.odb
ECO1_PATCHES   = eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_tb.patch
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

ECO1_SRAM_LIB  = $(ECO1_BASE)/views/$(SRAM_MASTER).lib
ECO1_SRAM_LEF  = $(ECO1_BASE)/views/$(SRAM_MASTER).lef
ECO1_LAYER_RC  = $(ECO1_BASE)/views/layer_rc.tcl
ECO1_VIEWS     = SRAM_LIB=$(ECO1_SRAM_LIB) SRAM_LEF=$(ECO1_SRAM_LEF) LAYER_RC=$(ECO1_LAYER_RC)

ECO1_SYNTH     = $(ECO1_DIR)/1_synth.v
ECO1_EDITS     = $(ECO1_WORK)/edits.json
ECO1_EDIT_ODB  = $(ECO1_DIR)/eco1_1_edit.odb
ECO1_ROUTE_ODB = $(ECO1_DIR)/eco1_2_route.odb
ECO1_REPAIR_ODB = $(ECO1_DIR)/eco1_3_repair.odb
ECO1_FINAL_ODB = $(ECO1_DIR)/7_final.odb
ECO1_FINAL_GDS = $(ECO1_DIR)/7_final.gds

ECO1_MODES     = func shift capture

# Slew limit of the new drivers at placement estimates, under the design's
# 0.75 ns, because the estimate reads short of the routed wire
export ECO1_SLEW_TARGET_NS = 0.5
export ECO1_REPAIR_ROUNDS  = 2
export ECO1_BUFFER         = sky130_fd_sc_hd__buf_8
export ECO1_BUFFER_LOADS   = 8
export ECO1_ISOLATION_BUFFER = sky130_fd_sc_hd__buf_2
ECO1_CORNERS   = ss ff

.PHONY: eco1 eco1-synth eco1-diff eco1-edit eco1-route eco1-repair eco1-check

eco1:       $(ECO1_FINAL_GDS) eco1-check
eco1-synth: $(ECO1_SYNTH)
eco1-diff:  $(ECO1_EDITS)
eco1-edit:  $(ECO1_EDIT_ODB)
eco1-route: $(ECO1_ROUTE_ODB)
eco1-repair: $(ECO1_REPAIR_ODB)

include eco/eco1_src.mk
include eco/eco1_checks.mk

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The same script and settings as 1.0, on the patched sources
$(ECO1_DIR)/1.inputs.sha: FORCE | eco1-src
	@mkdir -p $(ECO1_REPORTS)
	@$(STAMP) $@ --files flow/1_synth.tcl flow/abc_delay.script flow/synth_report.py \
	    design.json $(ECO1_RTL_FILES) \
	    --settings LANES SCAN_CHAINS SYNTH_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF \
	    TIE_HI TIE_LO PASS_BUFFER DONT_USE_CELLS SLOW_LIB TOOL_VERSIONS

$(ECO1_SYNTH): $(ECO1_DIR)/1.inputs.sha $(ECO1_SRAM_LIB)
	mkdir -p $(ECO1_DIR)/logs $(ECO1_REPORTS)
	BUILD_DIR=$(ECO1_DIR) SYNTH_NETLIST=$@ RTL_FILES="$(ECO1_RTL_FILES)" SRAM_LIB=$(ECO1_SRAM_LIB) \
	    $(YOSYS) -c flow/1_synth.tcl -l $(ECO1_DIR)/logs/1_synth.log > /dev/null
	$(PYTHON) flow/synth_report.py $(ECO1_REPORTS)/1_synth_stat.json \
	    --lanes $(LANES) --macro-lib $(ECO1_SRAM_LIB) | tee $(ECO1_REPORTS)/1_synth_summary.txt

# ----------------------------------------------------------------------------
# Cone comparison
# ----------------------------------------------------------------------------

# Both netlists flat, with the names of the 1.0 database
$(ECO1_WORK)/new_flat.v: $(ECO1_SYNTH) eco/eco1_flatten.tcl $(COMMON_TCL)
	mkdir -p $(ECO1_WORK)
	$(ECO1_VIEWS) ECO1_SYNTH_NETLIST=$(ECO1_SYNTH) ECO1_FLAT_NETLIST=$@ \
	    $(OPENROAD_RUN) eco/eco1_flatten.tcl > $(ECO1_WORK)/flatten.log 2>&1

define eco1_json_rule
$(ECO1_WORK)/$(1).json: $(2)
	mkdir -p $(ECO1_WORK)
	$(YOSYS) -q -p "read_liberty -lib $(SLOW_LIB); read_liberty -lib $(ECO1_SRAM_LIB); \
	    read_verilog $(2); hierarchy -top $(DESIGN); write_json $$@" > $(ECO1_WORK)/$(1)_json.log 2>&1
endef

$(eval $(call eco1_json_rule,old,$(ECO1_BASE)/7_final.v))
$(eval $(call eco1_json_rule,new,$(ECO1_WORK)/new_flat.v))

$(ECO1_EDITS): $(ECO1_WORK)/old.json $(ECO1_WORK)/new.json eco/eco1_diff.py $(ECO1_BASE)/7_final.def
	mkdir -p $(ECO1_REPORTS)
	$(PYTHON) eco/eco1_diff.py --old $(ECO1_WORK)/old.json --new $(ECO1_WORK)/new.json \
	    --old-synth $(ECO1_BASE)/1_synth.v --new-synth $(ECO1_SYNTH) \
	    --liberty $(SLOW_LIB) --liberty $(ECO1_SRAM_LIB) --def $(ECO1_BASE)/7_final.def \
	    --inserted-port 'scan_in*' --inserted-port 'scan_out*' \
	    --edits $@.tmp --report $(ECO1_REPORTS)/eco1_cones.txt
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Edits, placement and routing on the 1.0 database
# ----------------------------------------------------------------------------

ECO1_ENV = BUILD_DIR=$(ECO1_DIR) $(ECO1_VIEWS) ECO1_START=$(ECO1_START) ECO1_EDITS=$(ECO1_EDITS)

$(ECO1_EDIT_ODB): $(ECO1_EDITS) $(ECO1_START) eco/eco1_edit.tcl eco/eco1_procs.tcl flow/eco_procs.tcl $(COMMON_TCL) $(SDC_FILES)
	mkdir -p $(ECO1_DIR)/logs
	$(ECO1_ENV) ECO1_EDIT_ODB=$@ ECO1_PLACEMENT_REPORT=$(ECO1_REPORTS)/eco1_placement.txt \
	    ECO1_NETS_REPORT=$(ECO1_REPORTS)/eco1_nets.txt \
	    $(OPENROAD_RUN) eco/eco1_edit.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco1_1_edit.log

$(ECO1_ROUTE_ODB): $(ECO1_EDIT_ODB) eco/eco1_route.sh flow/6_2_access.py flow/6_2_unblock.tcl flow/6_2_droute.tcl
	$(ECO1_ENV) ECO1_EDIT_ODB=$(ECO1_EDIT_ODB) ECO1_ROUTE_ODB=$@ OPENROAD_RUN="$(OPENROAD_RUN)" \
	    OPENROAD_PYTHON="$(OPENROAD) -python -exit -no_splash" \
	    bash eco/eco1_route.sh 2>&1 | tee $(ECO1_DIR)/logs/eco1_2_route.log

$(ECO1_REPAIR_ODB): $(ECO1_ROUTE_ODB) eco/eco1_repair.sh eco/eco1_repair.tcl eco/eco1_procs.tcl flow/6_2_check.tcl
	$(ECO1_ENV) ECO1_ROUTE_ODB=$(ECO1_ROUTE_ODB) ECO1_REPAIR_ODB=$@ ECO1_NETS_REPORT=$(ECO1_REPORTS)/eco1_nets.txt \
	    ECO1_REPAIR_NETS=$(ECO1_REPORTS)/eco1_repair_nets.txt \
	    OPENROAD_RUN="$(OPENROAD_RUN)" OPENROAD_PYTHON="$(OPENROAD) -python -exit -no_splash" \
	    bash eco/eco1_repair.sh 2>&1 | tee $(ECO1_DIR)/logs/eco1_3_repair.log

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

$(ECO1_FINAL_ODB): $(ECO1_REPAIR_ODB) flow/7_finish.tcl $(COMMON_TCL)
	$(ECO1_ENV) PATCH_ODB=$(ECO1_REPAIR_ODB) FINAL_ODB=$@ \
	    $(OPENROAD_RUN) flow/7_finish.tcl 2>&1 | tee $(ECO1_DIR)/logs/7_finish.log

$(ECO1_FINAL_GDS): $(ECO1_FINAL_ODB) flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def=$(ECO1_DIR)/7_final.def \
	    -rd gds=$@ -rd lefs="$(TECH_LEF) $(CELL_LEF) $(ECO1_SRAM_LEF)" \
	    -rd cell_gds="$(CELL_GDS) $(SRAM_GDS)" -rd layer_map=$(LAYER_MAP) 2>&1 | tee $(ECO1_DIR)/logs/7_gds.log

# ----------------------------------------------------------------------------
# Checks of the new cones
# ----------------------------------------------------------------------------

# Antenna, slew and capacitance counts of the routed ECO, then the slack of
# the reconnected pins in each mode at ss and ff, on 1.0 and on the ECO
$(ECO1_REPORTS)/eco1_counts.txt: $(ECO1_FINAL_ODB) flow/6_2_check.tcl
	$(ECO1_ENV) ECO_IN=$(ECO1_FINAL_ODB) ECO_ROUND=eco1 ECO_COUNT=$@.tmp ECO_SPEF=$(ECO1_WORK)/check_ss.spef \
	    $(OPENROAD_RUN) flow/6_2_check.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco1_check.log
	mv $@.tmp $@

# $(1) release, $(2) database, $(3) extraction folder, $(4) mode, $(5) corner
define eco1_timing_rule
$(ECO1_REPORTS)/eco1_timing/$(1)_$(4)_$(5).txt: $(2) $(3)/ss.spef $(ECO1_EDITS) eco/eco1_timing.tcl
	mkdir -p $$(@D)
	$(ECO1_VIEWS) ECO1_CORNER=$(5) ECO1_MODE=$(4) ECO1_TIMING_ODB=$(2) ECO1_TIMING_SPEF=$(3)/$(5).spef \
	    ECO1_TIMING_SDC=$(MODE_SDC_$(4)) ECO1_EDITS=$(ECO1_EDITS) ECO1_TIMING_OUT=$$@.tmp \
	    $(OPENROAD_RUN) eco/eco1_timing.tcl > $$@.log 2>&1
	mv $$@.tmp $$@
endef

$(foreach mode,$(ECO1_MODES),$(foreach corner,$(ECO1_CORNERS),\
    $(eval $(call eco1_timing_rule,1.0,$(ECO1_START),$(ECO1_BASE)/spef,$(mode),$(corner)))\
    $(eval $(call eco1_timing_rule,1.1,$(ECO1_FINAL_ODB),$(ECO1_DIR)/spef,$(mode),$(corner)))))

ECO1_TIMING = $(foreach release,1.0 1.1,$(foreach mode,$(ECO1_MODES),$(foreach corner,$(ECO1_CORNERS),\
                  $(ECO1_REPORTS)/eco1_timing/$(release)_$(mode)_$(corner).txt)))

# Fails on any antenna, slew or capacitance miss and on negative slack
eco1-check: $(ECO1_REPORTS)/eco1_counts.txt $(ECO1_TIMING)
	@cat $(ECO1_TIMING) | tee $(ECO1_REPORTS)/eco1_timing.txt
	@read antenna slew cap < $(ECO1_REPORTS)/eco1_counts.txt; \
	echo "eco1: antenna nets $$antenna, slew misses $$slew, capacitance misses $$cap" | tee -a $(ECO1_REPORTS)/eco1_timing.txt; \
	status=0; \
	[ "$$antenna" -eq 0 ] && [ "$$slew" -eq 0 ] && [ "$$cap" -eq 0 ] || status=1; \
	awk '$$1 ~ /^(func|shift|capture)$$/ { n++; for (i = 5; i <= NF; i += 2) if ($$i != "NA" && $$i + 0 < 0) bad++ } \
	     END { if (n != 2 * $(words $(ECO1_TIMING))) { print "eco1: " n " timing lines, expected " 2 * $(words $(ECO1_TIMING)); exit 1 } \
	           if (bad) { print "eco1: " bad " negative slacks"; exit 1 } }' $(ECO1_TIMING) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures of the ECO regions for the run record
# ----------------------------------------------------------------------------

.PHONY: eco1-image

eco1-image: $(ECO1_FINAL_ODB) eco/eco1_image.py
	klayout -zz -r eco/eco1_image.py -rd def=$(ECO1_DIR)/7_final.def \
	    -rd lefs="$(CELL_LEF) $(ECO1_SRAM_LEF)" -rd edits=$(ECO1_EDITS) \
	    -rd png=runs/eco1_region -rd width=900
