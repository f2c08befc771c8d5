# ==============================================================
# checks.mk
# Project checks beyond sign-off, with their bad inputs
# ==============================================================

include tools/checks.mk

# A check reads exactly the stage that it is given and fails when its
# input is missing. The scan chains are stitched in placement and again
# by clock leaf after the tree, so the clock stage's chain report holds
# for every later netlist.
CHECK_STAGE   ?= place
CHECK_DEF     ?= $(FLOW)/$(CHECK_STAGE)/$(DESIGN).def
CHECK_NETLIST ?= $(FLOW)/$(CHECK_STAGE)/$(DESIGN).v
CHECK_CHAINS  ?= $(if $(filter floorplan place,$(CHECK_STAGE)),$(FLOW)/place/reports/scan_chains.txt,$(FLOW)/clock/reports/scan_chains.txt)
BENCH_ROOT    ?= .
CHECKS_DIR    := build/checks$(VARIANT)
CASES_DIR     := $(CHECKS_DIR)/cases

.PHONY: check-shift-exception check-shift-exception-fails checks check-gating check-slvt check-scan check-reset-x check-enable-depth \
        checks-fail check-gating-fails check-slvt-fails check-scan-fails check-reset-x-fails check-enable-depth-fails \
        check-link-gate check-link-gate-fails check-rst check-rst-fails check-reload-window-fails \
        power-report power-report-fails check-local-gates check-local-gates-fails \
        check-reset-split check-reset-split-fails

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

checks: check-gating check-slvt check-scan check-reset-x check-enable-depth check-shift-exception check-reset-split

check-gating:
	GATING_DEF=$(CHECK_DEF) $(CHECK_LAYOUT) scripts/check_gating.tcl

# The capture gate's enable must stay within three logic gates of the
# valids after every repair.
check-enable-depth:
	DEPTH_DEF=$(CHECK_DEF) $(CHECK_LAYOUT) scripts/check_enable_depth.tcl

check-slvt:
	VT_DEF=$(CHECK_DEF) $(CHECK_LAYOUT) scripts/check_vt_share.tcl

check-scan:
	GATE_SIM=$(GATE_SIM) tclsh scripts/check_scan_shift.tcl $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS_DIR)/scan_shift

check-reset-x:
	GATE_SIM=$(GATE_SIM) tclsh scripts/check_reset_x.tcl $(CHECK_NETLIST) $(CHECKS_DIR)/reset_x

# The framer's pairs with the core reset reaching each always_ff block on
# either side of a pair's edges, on the RTL
check-reset-split:
	GATE_SIM=$(GATE_SIM) python3 scripts/check_reset_split.py rtl/link_tx.sv rtl/link_crc16.sv $(CHECKS_DIR)/reset_split

# The hold exception of the shift mode into the receive FIFO's read
# register rests on scan_en reaching every read register's SE pin.
SEQ_LIBERTY := $(foreach vt,RVT LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

check-shift-exception:
	python3 scripts/check_shift_exception.py $(CHECK_NETLIST) constraints/shift.sdc $(SEQ_LIBERTY)

# Events into the link region against its gate, on the RTL
# The simulation takes the design's bank count from a define ahead of the
# RTL, as the design description gives it.
CHECK_RTL_LIST := $(CHECKS_DIR)/rtl_files.f

$(CHECK_RTL_LIST): FORCE
	@mkdir -p $(@D)
	@printf '`define LOG_BANKS %s\n' $(LOG_BANKS) > $(@D)/log_banks.sv.new
	@cmp -s $(@D)/log_banks.sv.new $(@D)/log_banks.sv && rm $(@D)/log_banks.sv.new || mv $(@D)/log_banks.sv.new $(@D)/log_banks.sv
	@{ echo $(@D)/log_banks.sv; cat $(RTL_LIST); } > $@

check-link-gate: $(CHECK_RTL_LIST)
	GATE_SIM=$(GATE_SIM) BENCH_ROOT=$(BENCH_ROOT) scripts/check_link_gate.sh $(CHECK_RTL_LIST) $(CHECKS_DIR)/link_gate

# Every tracked RST file through docutils. The bad inputs under
# tests/cases are left out, since they are meant to fail.
RST_PYTHON ?= python3

check-rst:
	@files=$$(git ls-files -- '*.rst' ':!:tests/cases/'); \
	if [ -z "$$files" ]; then echo "FAIL rst: git lists no RST files"; exit 2; fi; \
	$(RST_PYTHON) scripts/check_rst.py $$files

# --------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------

# $(call expect_failure,CHECK,LOG,FINDING,COMMAND) passes only when the
# check ends with its own FAIL figure and the log shows the planted fault.
# A check that could not run prints "FAIL name:" and does not count.
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(4) > $(2) 2>&1; then \
	    cat $(2); echo "$(1) passed a bad input"; false; \
	elif grep -Eq '^FAIL $(1) [0-9]' $(2) && grep -Eq '$(3)' $(2); then \
	    grep -E '$(3)|^FAIL ' $(2); echo "$(1) rejects the bad input"; \
	else \
	    tail -20 $(2); echo "$(1) failed without finding the planted fault"; false; \
	fi
endef

checks-fail: check-gating-fails check-slvt-fails check-scan-fails check-reset-x-fails check-enable-depth-fails \
             check-shift-exception-fails check-reset-split-fails

check-gating-fails:
	$(call expect_failure,gating_share,$(CASES_DIR)/ungated_flops.log,^note: no gate at u_capture,\
	    GATING_DEF=tests/cases/ungated_flops.def $(CHECK_LAYOUT) scripts/check_gating.tcl)
	$(call expect_failure,gating_share,$(CASES_DIR)/tied_enable.log,^note: u_link_gate.u_icg never closes,\
	    GATING_DEF=tests/cases/tied_enable.def $(CHECK_LAYOUT) scripts/check_gating.tcl)

check-enable-depth-fails:
	$(call expect_failure,enable_depth,$(CASES_DIR)/deep_enable.log,^note: s_axi_wvalid passes 4 logic gates,\
	    DEPTH_DEF=tests/cases/deep_enable.def $(CHECK_LAYOUT) scripts/check_enable_depth.tcl)

check-slvt-fails:
	$(call expect_failure,slvt_share,$(CASES_DIR)/slvt_heavy.log,^SLVT +3 ,\
	    VT_DEF=tests/cases/slvt_heavy.def $(CHECK_LAYOUT) scripts/check_vt_share.tcl)

check-scan-fails:
	@mkdir -p $(CASES_DIR)
	tclsh tests/cases/cut_scan_link.tcl $(CHECK_NETLIST) $(CHECK_CHAINS) 3 $(CASES_DIR)/scan_cut.v
	$(call expect_failure,scan_shift,$(CASES_DIR)/scan_cut.log,^chain +3 .*broken,\
	    GATE_SIM=$(GATE_SIM) tclsh scripts/check_scan_shift.tcl $(CASES_DIR)/scan_cut.v $(CHECK_CHAINS) $(CASES_DIR)/scan_cut)

check-reset-x-fails:
	@mkdir -p $(CASES_DIR)
	tclsh tests/cases/undriven_output.tcl $(CHECK_NETLIST) m_axi_awvalid $(CASES_DIR)/undriven_output.v
	$(call expect_failure,reset_x,$(CASES_DIR)/undriven_output.log,^output m_axi_awvalid +unknown,\
	    GATE_SIM=$(GATE_SIM) tclsh scripts/check_reset_x.tcl $(CASES_DIR)/undriven_output.v $(CASES_DIR)/undriven_output)

# The bad input is the framer with every register on the unregistered
# core reset, as it was before the registered copy.
check-reset-split-fails:
	@mkdir -p $(CASES_DIR)/direct_reset
	sed -f tests/cases/direct_reset.sed rtl/link_tx.sv > $(CASES_DIR)/direct_reset/link_tx.sv
	cmp -s rtl/link_tx.sv $(CASES_DIR)/direct_reset/link_tx.sv && { echo "direct_reset.sed changed nothing"; false; } || true
	$(call expect_failure,reset_split,$(CASES_DIR)/direct_reset.log,broken pair.* flit A without flit B,\
	    GATE_SIM=$(GATE_SIM) python3 scripts/check_reset_split.py $(CASES_DIR)/direct_reset/link_tx.sv rtl/link_crc16.sv \
	    $(CASES_DIR)/direct_reset)

# The bad input is the top without the retire region's wake term.
check-link-gate-fails:
	@mkdir -p $(CASES_DIR)/lost_wake/rtl
	sed -f tests/cases/lost_wake.sed rtl/anchovy_wlb.sv > $(CASES_DIR)/lost_wake/rtl/anchovy_wlb.sv
	cmp -s rtl/anchovy_wlb.sv $(CASES_DIR)/lost_wake/rtl/anchovy_wlb.sv && { echo "lost_wake.sed changed nothing"; false; } || true
	sed -e 's:^rtl/anchovy_wlb.sv:$(CASES_DIR)/lost_wake/rtl/anchovy_wlb.sv:' $(RTL_LIST) > $(CASES_DIR)/lost_wake/rtl.f
	$(call expect_failure,link_gate,$(CASES_DIR)/lost_wake.log,events met a closed gate,\
	    GATE_SIM=$(GATE_SIM) scripts/check_link_gate.sh $(CASES_DIR)/lost_wake/rtl.f $(CASES_DIR)/lost_wake)

check-rst-fails:
	$(call expect_failure,rst,$(CASES_DIR)/broken_table.log,^tests/cases/broken_table.rst:[0-9]+: ERROR Malformed table,\
	    $(RST_PYTHON) scripts/check_rst.py tests/cases/broken_table.rst)

# The reload window assertion must fire on a capture that needs no
# credit, in the bench run with core resets under traffic.
RELOAD_RUN := +test=resets +seed=8

check-reload-window-fails:
	@mkdir -p $(CASES_DIR)/early_capture/rtl
	sed -f tests/cases/early_capture.sed rtl/capture.sv > $(CASES_DIR)/early_capture/rtl/capture.sv
	cmp -s rtl/capture.sv $(CASES_DIR)/early_capture/rtl/capture.sv && { echo "early_capture.sed changed nothing"; false; } || true
	{ sed -e 's://.*::' -e '/^ *$$/d' -e 's:^rtl/capture.sv:$(CASES_DIR)/early_capture/rtl/capture.sv:' $(RTL_LIST); \
	  sed -e 's://.*::' -e '/^ *$$/d' sim/models.f tb/bench.f; } > $(CASES_DIR)/early_capture/files.f
	@if GATE_SIM=$(GATE_SIM) $(GATE_SIM) $(CASES_DIR)/early_capture/files.f anchovy_wlb_tb $(RELOAD_RUN) \
	        > $(CASES_DIR)/early_capture.log 2>&1; then \
	    echo "the reload window assertion passed a capture without credits"; false; \
	elif grep -q "record captured while the reload after a core reset is pending" $(CASES_DIR)/early_capture.log; then \
	    grep -m1 "record captured while the reload" $(CASES_DIR)/early_capture.log; \
	    echo "the reload window assertion rejects the bad input"; \
	else \
	    tail -20 $(CASES_DIR)/early_capture.log; echo "the run failed without the assertion"; false; \
	fi

# --------------------------------------------------------------
# Power by class, unit and region
# --------------------------------------------------------------

# Taken from the instance table of each grade's last sign-off, with the
# final netlist that it read. The report must refuse class totals that
# differ from the sign-off's figures.
POWER_NETLIST ?= $(FINAL)/$(DESIGN).v

power-report:
	python3 scripts/power_report.py $(SIGNOFF)_1200/power/instances.tsv $(POWER_NETLIST) \
	    signoff/$(DESIGN)_1200.limits.toml $(SIGNOFF)_1200/report.json $(CHECKS_DIR)/power_1200
	python3 scripts/power_report.py $(SIGNOFF)/power/instances.tsv $(POWER_NETLIST) \
	    signoff/$(DESIGN).limits.toml $(SIGNOFF)/report.json $(CHECKS_DIR)/power_1066

power-report-fails:
	$(call expect_failure,power_report,$(CASES_DIR)/power_mismatch.log,^mismatch macro_power_mw,\
	    python3 scripts/power_report.py tests/cases/power_mismatch/instances.tsv tests/cases/power_mismatch/netlist.v \
	    signoff/$(DESIGN)_1200.limits.toml tests/cases/power_mismatch/report.json $(CASES_DIR)/power_mismatch)

# --------------------------------------------------------------
# Local gates in shift
# --------------------------------------------------------------

# Every local gate must pass SCAN_CLK in shift with its enable low, and
# nothing without scan_en. The bad input cuts the macro gates' test
# enable.
LOCAL_GATE_SOURCES = sed -e 's://.*::' -e '/^ *$$/d' $(1) sim/models.f; echo tests/local_gate_shift_tb.sv

check-local-gates:
	@mkdir -p $(CHECKS_DIR)/local_gates
	{ $(call LOCAL_GATE_SOURCES,$(RTL_LIST)); } > $(CHECKS_DIR)/local_gates/files.f
	$(GATE_SIM) $(CHECKS_DIR)/local_gates/files.f local_gate_shift_tb > $(CHECKS_DIR)/local_gates/shift.log 2>&1 || true
	@grep 'BENCH FAIL' $(CHECKS_DIR)/local_gates/shift.log | head -20; \
	if grep -q '^BENCH PASS' $(CHECKS_DIR)/local_gates/shift.log && ! grep -q 'BENCH FAIL' $(CHECKS_DIR)/local_gates/shift.log; then \
	    echo "PASS local_gates 16 gates pass SCAN_CLK in shift and nothing without scan_en"; \
	else \
	    echo "FAIL local_gates 1 run, see $(CHECKS_DIR)/local_gates/shift.log"; false; \
	fi

check-local-gates-fails:
	@mkdir -p $(CASES_DIR)/macro_gate/rtl
	sed -f tests/cases/macro_gate_no_test_enable.sed rtl/log_store.sv > $(CASES_DIR)/macro_gate/rtl/log_store.sv
	cmp -s rtl/log_store.sv $(CASES_DIR)/macro_gate/rtl/log_store.sv && { echo "macro_gate_no_test_enable.sed changed nothing"; false; } || true
	sed -e 's:^rtl/log_store.sv:$(CASES_DIR)/macro_gate/rtl/log_store.sv:' $(RTL_LIST) > $(CASES_DIR)/macro_gate/rtl.f
	$(call expect_failure,local_gates,$(CASES_DIR)/macro_gate.log,macro gate of bank 0 passed 0 of 16,\
	    $(MAKE) --no-print-directory check-local-gates RTL_LIST=$(CASES_DIR)/macro_gate/rtl.f CHECKS_DIR=$(CASES_DIR)/macro_gate)

# The proof must refuse a netlist in which one read register's SE pin is
# on a data net.
check-shift-exception-fails:
	@mkdir -p $(CASES_DIR)
	@python3 tests/cases/detach_scan_enable.py $(CHECK_NETLIST) $(CASES_DIR)/shift_exception.v
	@if python3 scripts/check_shift_exception.py $(CASES_DIR)/shift_exception.v constraints/shift.sdc $(SEQ_LIBERTY) \
	        > $(CASES_DIR)/shift_exception.log 2>&1; then \
	    cat $(CASES_DIR)/shift_exception.log; echo "the shift exception proof passed a read register off scan_en"; false; \
	elif grep -q "out_data_q\[0\].*not scan_en" $(CASES_DIR)/shift_exception.log; then \
	    cat $(CASES_DIR)/shift_exception.log; echo "the shift exception proof rejects a read register off scan_en"; \
	else \
	    cat $(CASES_DIR)/shift_exception.log; false; \
	fi
