# =============================================================================
# seeds.mk
# Random seeds of the testbench outside sign-off
# =============================================================================
#
# Included by the top Makefile, or run alone from the project root:
#   make -f tb/seeds.mk seeds SEEDS_JOBS=3

SEEDS_SAVED_GOAL := $(.DEFAULT_GOAL)

SEEDS_FIRST   ?= 1
SEEDS_LAST    ?= 300
SEEDS_JOBS    ?= 3
SEEDS_TIMEOUT ?= 120
SEEDS_PERIOD  ?= 1.149
SEEDS_DIR     ?= build/seeds

SEEDS_RTL     := rtl/vmou_pkg.sv $(filter-out rtl/vmou_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SEEDS_TB      := tb/vmou_tb_pkg.sv tb/vmou_ref.sv tb/vmou_lsu_model.sv tb/vmou_reg_driver.sv tb/vmou_tb.sv
SEEDS_MODELS  := $(sort $(wildcard models/*.sv))
SEEDS_BENCH   := $(SEEDS_DIR)/obj/bench

.PHONY: seeds seeds-bench

# -----------------------------------------------------------------------------
# Bench, built as sign-off builds it
# -----------------------------------------------------------------------------

seeds-bench: $(SEEDS_BENCH)

$(SEEDS_BENCH): $(SEEDS_RTL) $(SEEDS_TB) $(SEEDS_MODELS)
	rm -rf $(SEEDS_DIR)/obj && mkdir -p $(SEEDS_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	    --top-module vmou_tb --prefix Vbench -o bench --Mdir $(SEEDS_DIR)/obj --build-jobs $(SEEDS_JOBS) \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Itb -Irtl \
	    $(SEEDS_MODELS) $(SEEDS_RTL) $(SEEDS_TB) > $(SEEDS_DIR)/build.log 2>&1 \
	    || { tail -20 $(SEEDS_DIR)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A seed passes only with BENCH PASS, no BENCH FAIL and exit status 0, so a
# crash or a time-out fails it. Each failing seed gets one line.
seeds: $(SEEDS_BENCH)
	@rm -rf $(SEEDS_DIR)/logs && mkdir -p $(SEEDS_DIR)/logs
	@seq $(SEEDS_FIRST) $(SEEDS_LAST) | xargs -P $(SEEDS_JOBS) -I{} sh -c \
	    'timeout $(SEEDS_TIMEOUT) $(SEEDS_BENCH) +verilator+seed+1 +test=random +seed={} +period_ns=$(SEEDS_PERIOD) \
	     > $(SEEDS_DIR)/logs/seed_{}.log 2>&1; echo $$? > $(SEEDS_DIR)/logs/seed_{}.rc'
	@failed=0; passed=0; \
	for n in $$(seq $(SEEDS_FIRST) $(SEEDS_LAST)); do \
	    log=$(SEEDS_DIR)/logs/seed_$$n.log; rc=$$(cat $(SEEDS_DIR)/logs/seed_$$n.rc); \
	    if [ "$$rc" = 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        if [ "$$rc" = 124 ]; then why="timed out after $(SEEDS_TIMEOUT) s"; \
	        else why=$$(grep -m1 '^ERROR' $$log || echo "exit status $$rc with no ERROR line"); fi; \
	        echo "seed $$n: $$why"; \
	    fi; \
	done; \
	echo "seeds $(SEEDS_FIRST) to $(SEEDS_LAST) of +test=random, logs in $(SEEDS_DIR)/logs"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.DEFAULT_GOAL := $(SEEDS_SAVED_GOAL)
