# ============================================================================
# fix.mk    Releases 1.3 and 2.1, three fixes on both grades
# ============================================================================

FIX_DIR          =  build/fix
FIX_SRC          =  $(FIX_DIR)/src
FIX_UNMENDED     =  $(FIX_DIR)/unmended
FIX_RTL_PATCH    =  fix/fix_rtl.patch
FIX_TB_PATCH     =  fix/fix_tb.patch
FIX_COPIED       =  rtl model tb sim tests design.json
FIX_INPUTS       =  $(shell find $(ECO1_SRC) -path $(ECO1_SRC)/build -prune -o -type f -not -path '*/__pycache__/*' -print \
                    | LC_ALL=C sort)

# The bench's new tests, each run on its own by fix-bench and fix-faults.
# The sign-off bench takes at most twelve runs, so in the design files the
# ring run ends with ring_first's cases and the lclkstop run begins with
# those of idle_stop and stop_tail.
FIX_TESTS        =  ring_first stop_tail idle_stop
FIX_TEST_OPTIONS =  +verilator+error+limit+1000
FIX_ADD_RUNS     =  $(foreach test,$(FIX_TESTS),--add-run "+test=$(test) $(FIX_TEST_OPTIONS)")

R13_DIR          =  build/iprx_13
R13_CONFIG       =  signoff/iprx_13.toml
R13_DESIGN       =  fix/design_iprx_13.json
R13_RXCLK_NS     =  12.121

R21_DIR          =  build/iprx_100_21
R21_CONFIG       =  signoff/iprx_100_21.toml
R21_DESIGN       =  fix/design_iprx_100_21.json
R21_RXCLK_NS     =  10.000

# The two layouts run side by side on the fifteen cores. A layout repeats
# exactly only at the thread count it was made with, so both are pinned.
R13_THREADS     ?= 7
R21_THREADS     ?= 7

.PHONY: fix-src fix-unmended fix-bench fix-bench-periods fix-faults fix-overlay-check fix-designs \
        fix-design-check-13 fix-design-check-21 ci-r13 ci-r21

# ----------------------------------------------------------------------------
# Fixed copies of release 1.1
# ----------------------------------------------------------------------------

# bench_sim.py writes only under its own root's build/bench, which each
# copy links to a folder of its own in build/fix/bench. A patch that needs
# fuzz or leaves a reject stops the rule.
# $(1) copy, $(2) patches
define fix_copy_rules
$(1).inputs.sha: FORCE eco1-src
	@$$(STAMP) $$@ --files $$(FIX_INPUTS) $(2) fix/fix.mk

$(1)/.patched: $(1).inputs.sha
	rm -rf $(1)
	mkdir -p $(1)/build $(FIX_DIR)/bench/$(notdir $(1))
	cp -r $$(addprefix $$(ECO1_SRC)/,$$(FIX_COPIED)) $(1)/
	find $(1) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(2); do \
	    echo "fix $(notdir $(1)): $$$$patch"; \
	    patch -d $(1) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$$$patch || exit 1; \
	done
	ln -s ../../bench/$(notdir $(1)) $(1)/build/bench
	touch $$@
endef

$(eval $(call fix_copy_rules,$(FIX_SRC),$(FIX_RTL_PATCH) $(FIX_TB_PATCH)))
$(eval $(call fix_copy_rules,$(FIX_UNMENDED),$(FIX_TB_PATCH)))

fix-src:      $(FIX_SRC)/.patched
fix-unmended: $(FIX_UNMENDED)/.patched

# Release 2.1 takes the grade's modules in place of the fixed ones, so
# the fixes must leave every module of grade/rtl as release 1.1 has it
fix-overlay-check: fix-src
	@status=0; \
	[ -n "$(GRADE100_SRC_RTL)" ] || { echo "fix-overlay-check: FAIL, grade/rtl holds no module"; exit 1; }; \
	for file in $(GRADE100_SRC_RTL); do \
	    name=rtl/$$(basename $$file); \
	    if cmp -s $(ECO1_SRC)/$$name $(FIX_SRC)/$$name; then \
	        echo "fix-overlay-check: $$name unchanged, $$file replaces it"; \
	    else \
	        echo "fix-overlay-check: FAIL, the fixes change $$name, which $$file replaces in 2.1"; status=1; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bench of the fixed copy
# ----------------------------------------------------------------------------

# The runs of release 1.1, the new tests and the restarts run
fix-bench: fix-src
	cd $(FIX_SRC) && $(PYTHON) tb/bench_sim.py --out build/bench/bench -j $(THREADS) \
	    $(FIX_ADD_RUNS) --add-run "+test=restarts +rounds=12 +verilator+error+limit+1000"

fix-bench-periods: fix-src
	cd $(FIX_SRC) && $(PYTHON) tb/bench_sim.py --out build/bench/periods -j $(THREADS) \
	    $(FIX_ADD_RUNS) $(foreach pair,$(BENCH_PERIOD_PAIRS),--periods $(pair))

# The new tests must fail on release 1.1's RTL and pass on the fixed RTL
fix-faults: fix/test_fix_tests.sh fix-unmended fix-src
	JOBS=$(THREADS) bash fix/test_fix_tests.sh $(FIX_UNMENDED) $(FIX_SRC)

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

# Each is its base release's file on the release's own sources and
# constraints, with its twelve runs
FIX_DESIGN_WRITE = $(PYTHON) -c 'import json, sys; \
    base, old, new, folder, period, out = sys.argv[1:7]; runs = sys.argv[7:]; \
    design = json.loads(open(base).read().replace(old, new)); \
    clocks = [clock for clock in design["clocks"] if clock["port"] == "rxclk"]; assert len(clocks) == 1; \
    clocks[0].update(period_ns=float(period), target_ns=float(period)); \
    design["flow"]["sdc"] = [folder + "/constraints/iprx_func.sdc"]; \
    plusargs = design["bench"]["plusargs"]; \
    repeated = [run for run in runs if runs.count(run) > 1 or run in plusargs]; \
    sys.exit(f"fix-designs: {repeated[0]} is already a run") if repeated else plusargs.extend(runs); \
    text = json.dumps(design, indent=2) + "\n"; \
    sys.exit(f"fix-designs: {out} still names {old}") if old in text else open(out, "w").write(text); \
    print(f"fix-designs: {out}, {len(plusargs)} runs")'

R13_DESIGN_BASE  = eco/design_eco1.json $(ECO1_SRC)/ $(R13_DIR)/src/ $(R13_DIR) $(R13_RXCLK_NS)
R21_DESIGN_BASE  = grade/design_iprx_100.json build/iprx_100/ $(R21_DIR)/ $(R21_DIR) $(R21_RXCLK_NS)
FIX_DESIGN_CHECK = $(FIX_DIR)/designs

fix-designs:
	@$(FIX_DESIGN_WRITE) $(R13_DESIGN_BASE) $(R13_DESIGN)
	@$(FIX_DESIGN_WRITE) $(R21_DESIGN_BASE) $(R21_DESIGN)

# A design file that differs from a fresh one is stale: edit the base
# file, then 'make fix-designs'
# $(1) release, $(2) design file, $(3) base and settings
define fix_design_check_rule
fix-design-check-$(1):
	@mkdir -p $(FIX_DESIGN_CHECK)
	@$$(FIX_DESIGN_WRITE) $(3) $(FIX_DESIGN_CHECK)/$$(notdir $(2))
	@if cmp -s $(FIX_DESIGN_CHECK)/$$(notdir $(2)) $(2); then \
	    echo "fix-design-check-$(1): $(2) equals a fresh one"; \
	else \
	    diff $(2) $(FIX_DESIGN_CHECK)/$$(notdir $(2)); \
	    echo "fix-design-check-$(1): FAIL, $(2) is stale, run 'make fix-designs'"; exit 1; \
	fi
endef

$(eval $(call fix_design_check_rule,13,$(R13_DESIGN),$(R13_DESIGN_BASE)))
$(eval $(call fix_design_check_rule,21,$(R21_DESIGN),$(R21_DESIGN_BASE)))

# ----------------------------------------------------------------------------
# Releases on the grade's flow
# ----------------------------------------------------------------------------

# Every target of the grade, as r13-* or r21-*, in a sub-make on the
# release's folder, sources, period, configuration and design file.
# Release 1.3 keeps release 1.1's deskew FIFO, so grade/rtl is not laid
# over its copy.
# $(1) folder, $(2) configuration, $(3) design file, $(4) rxclk period
# The hold registers behind the banks' capture registers join the north
# strip's cells. Left out, global placement put them south of the macro
# row, and 512 read data nets crossed the channels twice (release 2.1's
# first global route ran 70 rounds without clearing its overflow).
FIX_NORTH_STRIP_CELLS = u_fill/* u_store/g_bank*read_data* u_store/g_bank*held_data* u_store/_*

FIX_SETTINGS = GRADE100_DIR=$(1) GRADE100_CONFIG=$(2) GRADE100_DESIGN=$(3) GRADE100_RXCLK_NS=$(4) \
               NORTH_STRIP_CELLS="$(FIX_NORTH_STRIP_CELLS)" \
               GRADE100_SRC=$(1)/src GRADE100_SRC_BASE=$(FIX_SRC) \
               GRADE100_BENCH_ROOT=$(1)_bench GRADE100_BENCH_LINK=../../../$(notdir $(1))_bench \
               GRADE100_PROOF_DIR=$(1)/proof GRADE100_MAP_DIR=$(1)_map \
               GRADE100_SIGNOFF_LOG=$(SIGNOFF_DIR)/signoff_$(notdir $(1)).log \
               GRADE100_SCAN_OUT=build/scan/$(notdir $(1))_final \
               GRADE100_EXCERPT=runs/$(notdir $(1))_trial_paths.txt \
               GRADE100_EXCERPT_IMAGE=runs/$(notdir $(1))_placement.png \
               GRADE100_RELEASE_EXCERPT=runs/$(notdir $(1))_paths.txt

# Scan hops of release 1.3's layout over their bounds, which the routing
# fix stage mends (grade/route_fix.tcl, 'Scan chains'):
# * chain 2 (lclk, 900 um) crossed the macro row from the bridge's
#   synchroniser u_bridge_cfg_l/u_up_sync/stage2 (595, 492 um) to
#   u_fill/fill_data[41] (702, 1,189 um); the shortest path through a
#   channel is about 1,050 um. u_fill/fill_data[32] (494, 1,189 um), three
#   flops on, follows the synchroniser instead, over the repair's buffer in
#   the east face strip of the channel between banks 0 and 1, about 830 um.
# * chain 5 (cfg_clk, 300 um) went from the reset synchroniser
#   u_reset_cfg/stage2 to a bridge flop 305.3 um away;
#   u_bridge_cfg_rx/bring_up_step[0], 237 um from it and 61 um from that
#   flop, follows it instead (its old neighbours are 28.5 um apart).
# * chain 2's crossing from u_store/g_bank[0].held_data[30] (354, 1,113 um)
#   to u_bridge_l_cfg/held[23] (344, 506 um) ran through three repair
#   buffers in the channel west of bank 0, 1,241.5 um; they move into the
#   channel between banks 0 and 1, about 810 um.
R13_SCAN_MOVES   = u_fill/fill_data[32]_reg>u_bridge_cfg_l/u_up_sync/stage2_reg \
                   u_bridge_cfg_rx/bring_up_step[0]_reg>u_reset_cfg/stage2_reg
R13_SCAN_DETOURS = u_bridge_l_cfg/held[23]_reg/SCD

# Release 1.3's repair rounds after the first rerouted the north strip's
# nets round their neighbours: the counts of rounds 1 to 4 were 2, 0, 4
# and 7 antenna nets with 4, 14, 68 and 218 slew misses. One round runs,
# and the in-place rounds (flow/6_2_size.sh) mend what it leaves.
R13_SETTINGS = $(call FIX_SETTINGS,$(R13_DIR),$(R13_CONFIG),$(R13_DESIGN),$(R13_RXCLK_NS)) \
               ECO_ROUNDS=1 \
               FIX_SCAN_MOVES="$(R13_SCAN_MOVES)" FIX_SCAN_DETOURS="$(R13_SCAN_DETOURS)" \
               GRADE100_FINAL_ORDER=$(R13_DIR)/scan_chains_final.order GRADE100_PLACE_HOPS=report \
               GRADE100_THREADS=$(R13_THREADS) GRADE100_SRC_MAKER=fix-src GRADE100_SRC_RTL= \
               GRADE100_TEST_RXCLK_NS=10.0
# Sign-off of release 2.1's layout found shift hold misses at tt and ff on
# these index synchroniser inputs (scan_clk reaching the lclk flop through
# the lclk OCC's test branch later than the rxclk flop); the routing fix
# stage delays them
R21_HOLD_PINS = u_fill/u_index_sync/stage1[2]_reg/D u_fill/u_index_sync/stage1[6]_reg/D

# Chain 2's crossing from u_bridge_l_cfg/held[26] (348, 498 um) to
# u_store/g_bank[0].held_data[30] (348, 1,113 um) ran through three repair
# buffers in the channel west of bank 0, 1,249.5 um against 900 um; the
# routing fix stage moves them into the channel between banks 0 and 1
R21_SCAN_DETOURS = u_store/g_bank[0].held_data[30]_reg/SCD

R21_SETTINGS = $(call FIX_SETTINGS,$(R21_DIR),$(R21_CONFIG),$(R21_DESIGN),$(R21_RXCLK_NS)) \
               FIX_HOLD_PINS="$(R21_HOLD_PINS)" FIX_SCAN_DETOURS="$(R21_SCAN_DETOURS)" \
               GRADE100_FINAL_ORDER=$(R21_DIR)/scan_chains_final.order \
               GRADE100_THREADS=$(R21_THREADS) GRADE100_SRC_MAKER=fix-overlay-check

r13-%:
	$(MAKE) --no-print-directory $(R13_SETTINGS) grade100-$*

r21-%:
	$(MAKE) --no-print-directory $(R21_SETTINGS) grade100-$*

# ----------------------------------------------------------------------------
# Sign-off steps
# ----------------------------------------------------------------------------

R13_SIGNOFF_STEPS = $(patsubst grade100-%,r13-%,$(GRADE100_SIGNOFF_STEPS))
R21_SIGNOFF_STEPS = $(patsubst grade100-%,r21-%,$(GRADE100_SIGNOFF_STEPS))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# As ci-grade: the design file, the lock, design and bench on the release's
# copy, the layout through detailed placement with 1.0's outline and pins,
# and the constraints held to the locked limits on the placed database
# $(1) release, $(2) configuration
define fix_ci_rule
ci-r$(1): $$(GPLACE_ODB)
	$$(MAKE) --no-print-directory fix-design-check-$(1)
	$$(MAKE) --no-print-directory r$(1)-rtl r$(1)-sdc
	$$(SIGNOFF) run $(2) --only lock,design,bench -j $$(THREADS) --out $$(CI_DIR)/r$(1)
	$$(MAKE) --no-print-directory r$(1)-place R$(1)_THREADS=$$(THREADS)
	$$(MAKE) --no-print-directory r$(1)-outline GRADE100_OUTLINE_STAGES=2_floorplan
	$$(MAKE) --no-print-directory r$(1)-early R$(1)_THREADS=$$(THREADS)
endef

$(eval $(call fix_ci_rule,13,$(R13_CONFIG)))
$(eval $(call fix_ci_rule,21,$(R21_CONFIG)))
