# ==============================================================
# bench.mk
# Gate shares and random starts of the testbench
# ==============================================================

include tools/bench.mk

BENCH_DIR     := build/bench$(VARIANT)
BENCH_BANKS   := $(BENCH_DIR)/log_banks.svh
BENCH_SOURCES := $(BENCH_BANKS) -f rtl/files.f -f sim/models.f -f tb/bench.f
BENCH_TOP     := --top anchovy_wlb_tb
BENCH_PERIOD  ?= +period_ns=0.833
BENCH_SEEDS   ?= 1 2 3 4
BENCH_ORDERS  := together core apb

GATE_IDLE_RUN     := +test=powerup +seed=11
GATE_WORKLOAD_RUN := +test=workload +seed=1

.PHONY: bench-gates bench-gates-fails bench-random-starts

# --------------------------------------------------------------
# Bank count
# --------------------------------------------------------------

# The design, the bench and the model take LOG_BANKS from the design
# description of CONFIG, given here as the first source. The file is
# rewritten only when the count changes.
$(BENCH_BANKS): FORCE
	@mkdir -p $(@D)
	@echo '`define LOG_BANKS $(LOG_BANKS)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# --------------------------------------------------------------
# Open share of the regional clock gates
# --------------------------------------------------------------

# Only this build binds the gate monitor, which reads the enable and
# test_enable pins of every clock_gate instance. A simulator that stops
# early leaves no BENCH PASS, which the table script rejects.
bench-gates: $(BENCH_BANKS)
	@mkdir -p $(BENCH_DIR)
	$(BENCH_SIM) $(BENCH_SOURCES) tb/gate_monitor.sv $(BENCH_TOP) $(GATE_IDLE_RUN) $(BENCH_PERIOD) \
	    > $(BENCH_DIR)/gates_idle.log 2>&1 || true
	$(BENCH_SIM) $(BENCH_SOURCES) tb/gate_monitor.sv $(BENCH_TOP) $(GATE_WORKLOAD_RUN) $(BENCH_PERIOD) \
	    > $(BENCH_DIR)/gates_workload.log 2>&1 || true
	GATE_BANK_PAIRS=$$(( ($(LOG_BANKS) + 1) / 2 )) tclsh scripts/gate_share.tcl $(BENCH_DIR)/gate_share.txt \
	    idle=$(BENCH_DIR)/gates_idle.log workload=$(BENCH_DIR)/gates_workload.log

# The table must refuse a log that lacks a gate
bench-gates-fails:
	$(call expect_failure,gate_share,$(BENCH_DIR)/cases/gate_share_missing.log,^note: missing idle u_link_gate,\
	    tclsh scripts/gate_share.tcl $(BENCH_DIR)/cases/gate_share_missing.txt idle=tests/cases/gate_share_missing.log)

# --------------------------------------------------------------
# Power-up from random starts
# --------------------------------------------------------------

# Every reset order from every seed must end with BENCH PASS
bench-random-starts: $(BENCH_BANKS)
	@mkdir -p $(BENCH_DIR)/random
	@failed=0; \
	for order in $(BENCH_ORDERS); do \
	    for seed in $(BENCH_SEEDS); do \
	        log=$(BENCH_DIR)/random/$$order.$$seed.log; \
	        $(BENCH_SIM) $(call BENCH_RANDOM_START,$$seed) $(BENCH_SOURCES) $(BENCH_TOP) \
	            +test=powerup +reset_order=$$order +seed=$$seed $(BENCH_PERIOD) > $$log 2>&1; \
	        if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	            echo "pass  order $$order, random start $$seed"; \
	        else \
	            grep 'BENCH FAIL' $$log | head -5; \
	            echo "FAIL  order $$order, random start $$seed: $$log"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	[ $$failed -eq 0 ]
