# ============================================================================
# grade_src.mk    Sources of the 100 MHz grade and their own runs
# ============================================================================

# The design file names these paths, so they stay fixed when another
# folder is given for the grade's flow. A release on other sources names
# its own copy, the copy it starts from and the target that makes that.
GRADE100_SRC         = build/iprx_100/src
GRADE100_SRC_BASE    = $(ECO1_SRC)
GRADE100_SRC_MAKER   = eco1-src
GRADE100_SRC_RTL     = $(sort $(wildcard grade/rtl/*.sv))
GRADE100_SRC_COPIED  = rtl model tb sim tests design.json
GRADE100_SRC_INPUTS  = $(shell find $(GRADE100_SRC_BASE) -path $(GRADE100_SRC_BASE)/build -prune -o -type f \
                         -not -path '*/__pycache__/*' -print | LC_ALL=C sort) $(GRADE100_SRC_RTL)
GRADE100_SRC_STAMP   = $(GRADE100_SRC).inputs.sha
GRADE100_SRC_MARK    = $(GRADE100_SRC)/.overlaid

# bench_sim.py writes only under its own root's build/bench, which the copy
# links to build/iprx_100_bench, away from the grade's flow files
GRADE100_BENCH_ROOT  = build/iprx_100_bench
GRADE100_BENCH_LINK  = ../../../iprx_100_bench
GRADE100_PERIODS_OUT = build/bench/grade_periods

GRADE100_SBY         ?= sby
GRADE100_PROOF_DIR    = build/grade_proof
GRADE100_PROOF_SBY    = grade/proof/iprx_lane_fifo.sby
GRADE100_PROOF_FIFO   = grade/rtl/iprx_lane_fifo.sv
GRADE100_PROOF_COPY   = $(GRADE100_PROOF_DIR)/iprx_lane_fifo_1_1.sv
GRADE100_PROOF_FAULTS = $(sort $(wildcard grade/proof/fifo_*.sed))

.PHONY: grade100-rtl grade100-bench-periods grade100-fifo-proof grade100-fifo-proof-faults grade100-fifo-copy grade100-fifo-synth

# ----------------------------------------------------------------------------
# Sources: release 1.1 with the grade's modules in place
# ----------------------------------------------------------------------------

$(GRADE100_SRC_STAMP): FORCE $(GRADE100_SRC_MAKER)
	@$(STAMP) $@ --files $(GRADE100_SRC_INPUTS) grade/grade_src.mk

# Each module of grade/rtl must replace one of rtl/. The copy's design file
# takes the grade's rxclk period, which the simulations of sim/ read.
$(GRADE100_SRC_MARK): $(GRADE100_SRC_STAMP)
	rm -rf $(GRADE100_SRC)
	mkdir -p $(GRADE100_SRC)/build $(GRADE100_BENCH_ROOT)
	cp -r $(addprefix $(GRADE100_SRC_BASE)/,$(GRADE100_SRC_COPIED)) $(GRADE100_SRC)/
	find $(GRADE100_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for file in $(GRADE100_SRC_RTL); do \
	    test -f $(GRADE100_SRC)/rtl/$$(basename $$file) || { echo "grade100-rtl: $$file replaces no module of rtl/"; exit 1; }; \
	    echo "grade100-rtl: $$file"; \
	    cp $$file $(GRADE100_SRC)/rtl/ || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; path, period = sys.argv[1], float(sys.argv[2]); design = json.load(open(path)); \
	    clocks = [clock for clock in design["clocks"] if clock["port"] == "rxclk"]; assert len(clocks) == 1; \
	    clocks[0].update(period_ns=period, target_ns=period); json.dump(design, open(path, "w"), indent=2)' \
	    $(GRADE100_SRC)/design.json $(GRADE100_RXCLK_NS)
	grep -q '"period_ns": $(GRADE100_RXCLK_NS:.000=.0)' $(GRADE100_SRC)/design.json
	ln -s $(GRADE100_BENCH_LINK) $(GRADE100_SRC)/build/bench
	touch $@

grade100-rtl: $(GRADE100_SRC_MARK)

# ----------------------------------------------------------------------------
# Testbench at every period pair
# ----------------------------------------------------------------------------

grade100-bench-periods: grade100-rtl
	cd $(GRADE100_SRC) && $(PYTHON) tb/bench_sim.py --out $(GRADE100_PERIODS_OUT) -j $(THREADS) \
	    $(foreach pair,$(BENCH_PERIOD_PAIRS),--periods $(pair))

# ----------------------------------------------------------------------------
# Deskew FIFO proof
# ----------------------------------------------------------------------------

# Release 1.1's FIFO, renamed so that both can be read together
grade100-fifo-copy:
	mkdir -p $(GRADE100_PROOF_DIR)
	sed 's/^module iprx_lane_fifo #($$/module iprx_lane_fifo_1_1 #(/' rtl/iprx_lane_fifo.sv > $(GRADE100_PROOF_COPY).tmp
	test $$(grep -c '^module iprx_lane_fifo_1_1 #($$' $(GRADE100_PROOF_COPY).tmp) -eq 1
	mv $(GRADE100_PROOF_COPY).tmp $(GRADE100_PROOF_COPY)

# sby ends with PASS only when the base case and the induction both pass
grade100-fifo-proof: grade100-fifo-copy
	@status=0; \
	GRADE_PROOF_REFERENCE=$(GRADE100_PROOF_COPY) GRADE_PROOF_FIFO=$(GRADE100_PROOF_FIFO) \
	    $(GRADE100_SBY) -f -d $(GRADE100_PROOF_DIR)/equal $(GRADE100_PROOF_SBY) > $(GRADE100_PROOF_DIR)/equal.log 2>&1 || status=1; \
	grep -e "summary:" -e "DONE" $(GRADE100_PROOF_DIR)/equal.log; \
	[ "$$(cut -d ' ' -f 1 $(GRADE100_PROOF_DIR)/equal/status 2>/dev/null)" = PASS ] || status=1; \
	echo "grade100-fifo-proof: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Each faulty copy of grade/proof must end FAIL, with a counterexample. An
# error, a time-out or an unknown result fails the target.
grade100-fifo-proof-faults: grade100-fifo-copy
	@status=0; \
	for script in $(GRADE100_PROOF_FAULTS); do \
	    fault=$$(basename $$script .sed); \
	    mkdir -p $(GRADE100_PROOF_DIR)/$$fault; \
	    sed -f $$script $(GRADE100_PROOF_FIFO) > $(GRADE100_PROOF_DIR)/$$fault/iprx_lane_fifo.sv; \
	    if cmp -s $(GRADE100_PROOF_FIFO) $(GRADE100_PROOF_DIR)/$$fault/iprx_lane_fifo.sv; then \
	        echo "grade100-fifo-proof-faults: $$fault changes nothing"; status=1; continue; \
	    fi; \
	    GRADE_PROOF_REFERENCE=$(GRADE100_PROOF_COPY) GRADE_PROOF_FIFO=$(GRADE100_PROOF_DIR)/$$fault/iprx_lane_fifo.sv \
	        $(GRADE100_SBY) -f -d $(GRADE100_PROOF_DIR)/$$fault/sby $(GRADE100_PROOF_SBY) > $(GRADE100_PROOF_DIR)/$$fault.log 2>&1; \
	    result=$$(cut -d ' ' -f 1 $(GRADE100_PROOF_DIR)/$$fault/sby/status 2>/dev/null); \
	    grep -e "Assert failed" -e "DONE" $(GRADE100_PROOF_DIR)/$$fault.log | head -n 3; \
	    if [ "$$result" = FAIL ]; then \
	        echo "grade100-fifo-proof-faults: $$fault failed the proof"; \
	    else \
	        echo "grade100-fifo-proof-faults: $$fault ended $${result:-without a status}, not FAIL"; status=1; \
	    fi; \
	done; \
	[ -n "$(GRADE100_PROOF_FAULTS)" ] || { echo "grade100-fifo-proof-faults: no faulty copies"; status=1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Deskew FIFO alone, mapped as in synthesis
# ----------------------------------------------------------------------------

# Both FIFOs through the generic synthesis, flop mapping and delay script
# of 1_synth.tcl, then unplaced timing at ss from the clock pin to
# read_data and from the pointer flops
GRADE100_FIFO_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

grade100-fifo-synth: grade100-fifo-copy
	@status=0; \
	for entry in iprx_lane_fifo_1_1=$(GRADE100_PROOF_COPY) iprx_lane_fifo=$(GRADE100_PROOF_FIFO); do \
	    top=$${entry%%=*}; source=$${entry#*=}; netlist=$(GRADE100_PROOF_DIR)/$$top.v; \
	    $(YOSYS) -q -l $(GRADE100_PROOF_DIR)/$$top.synth.log -p "read_liberty -lib $(GRADE100_FIFO_LIB); \
	        read_slang --keep-hierarchy --top $$top $$source; synth -top $$top -noabc; dfflibmap -liberty $(GRADE100_FIFO_LIB); \
	        opt -purge; abc -script flow/abc_delay.script -liberty $(GRADE100_FIFO_LIB) -D $(GRADE100_PERIOD_PS); opt_clean -purge; \
	        tee -q -o $(GRADE100_PROOF_DIR)/$$top.stat stat -liberty $(GRADE100_FIFO_LIB); write_verilog -noattr $$netlist" || status=1; \
	    FIFO_LIB=$(GRADE100_FIFO_LIB) FIFO_NETLIST=$$netlist FIFO_TOP=$$top FIFO_PERIOD_NS=$(GRADE100_RXCLK_NS) \
	        sta -no_splash -exit grade/proof/fifo_timing.tcl > $(GRADE100_PROOF_DIR)/$$top.timing.txt 2>&1 || status=1; \
	    echo "$$top: $$(grep -c 'sky130_fd_sc_hd__.*df' $$netlist) flops, $$(awk '/Chip area/ { print $$NF }' $(GRADE100_PROOF_DIR)/$$top.stat) um2"; \
	    grep -E '^(read_data|_[0-9]+_)' $(GRADE100_PROOF_DIR)/$$top.timing.txt || status=1; \
	done; \
	exit $$status
