# ============================================================================
# eco1_src.mk    Patched sources of ECO 1 and their own runs
# ============================================================================

ECO1_COPIED    = rtl model tb sim tests
ECO1_INPUTS    = $(shell find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort) \
                 design.json $(ECO1_PATCHES)
ECO1_STAMP     = $(ECO1_SRC).inputs.sha
ECO1_MARK      = $(ECO1_SRC)/.patched

# bench_sim.py writes only under its own root's build/bench, which the copy
# links to build/eco1
ECO1_BENCH_OUT = build/bench/bench
ECO1_SAT_OUT   = build/bench/saturate

ECO1_SATURATE_DOMAINS ?= rxclk lclk
ECO1_SATURATE_LIMIT   ?= 1800

.PHONY: eco1-src eco1-bench eco1-saturate eco1-saturate-run eco1-model eco1-fault

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(ECO1_STAMP): FORCE
	@$(STAMP) $@ --files $(ECO1_INPUTS)

# A patch that needs fuzz or leaves a reject stops the rule
$(ECO1_MARK): $(ECO1_STAMP)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/build
	cp -r $(ECO1_COPIED) design.json $(ECO1_SRC)/
	find $(ECO1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO1_PATCHES); do \
	    echo "eco1-src: $$patch"; \
	    patch -d $(ECO1_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	ln -s ../.. $(ECO1_SRC)/build/bench
	touch $@

eco1-src: $(ECO1_MARK)

# ----------------------------------------------------------------------------
# Own runs of the patched bench and model
# ----------------------------------------------------------------------------

eco1-bench: eco1-src
	cd $(ECO1_SRC) && $(PYTHON) tb/bench_sim.py --out $(ECO1_BENCH_OUT) -j $(THREADS) \
	    --add-run "+test=restarts +rounds=12 +verilator+error+limit+1000"

eco1-model: eco1-src
	cd $(ECO1_SRC) && $(PYTHON) model/test_model.py

# Every error counter to 0xFFFF and 16 events beyond, one run per clock
# domain. eco1-saturate-run takes the copy as it stands, mutants included,
# and makes one only where there is none.
eco1-saturate: eco1-src
	$(MAKE) --no-print-directory eco1-saturate-run

eco1-saturate-run:
	@test -f $(ECO1_SRC)/tb/bench_sim.py || $(MAKE) --no-print-directory eco1-src
	cd $(ECO1_SRC) && $(PYTHON) tb/bench_sim.py --out $(ECO1_SAT_OUT) --optimise -j $(THREADS) \
	    --run-limit $(ECO1_SATURATE_LIMIT) --time-limit $$(( $(ECO1_SATURATE_LIMIT) + 900 )) \
	    $(foreach domain,$(ECO1_SATURATE_DOMAINS),--run "+test=saturate +domain=$(domain) +verilator+error+limit+1000"); \
	status=$$?; \
	grep -h -e "saturate" -e "%Error" -e "BENCH" $(ECO1_SAT_OUT)/run.*.log; \
	exit $$status

# The copy with one deliberate test bug of eco/faults. Its mark is removed,
# so that the next eco1-src builds a clean copy again.
eco1-fault: eco1-src
	@test -f "$(ECO1_FAULT)" || { echo "eco1-fault: ECO1_FAULT names no patch"; exit 1; }
	patch -d $(ECO1_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO1_FAULT)
	rm -f $(ECO1_MARK)
