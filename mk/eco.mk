# ==============================================================
# eco.mk
# APB start ECO on the release 1.0 database
# ==============================================================

# The ECO patches a copy of the frozen RTL and bench, synthesizes the
# copy with the same script and copies the changed cones into the routed
# and extracted database of release 1.0.
ECO          := build/eco
ECO_PATCH    := eco/apb_start.patch
ECO_SETTINGS := eco/apb_start.tcl
ECO_SOURCE   := $(ECO)/src
ECO_DESIGN   := $(ECO_SOURCE)/design.json
ECO_NETLIST  := $(ECO)/synth/$(DESIGN).v
ECO_CONES    := $(ECO)/cones/$(DESIGN).cones
ECO_FINAL    := $(ECO)/final
ECO_DB       := $(ECO_FINAL)/$(DESIGN).odb
ECO_GDS      := $(ECO_FINAL)/$(DESIGN).gds
ECO_TRUNK    := $(ECO)/trunk/trunk_report.txt
ECO_SIGNOFF  := build/signoff/$(DESIGN)_eco
RELEASE_DEF  := eco/release_1.0.md5

BENCH_FILES  := $(wildcard tb/*.sv) tb/bench.f tb/runs.txt

.PHONY: eco-source eco-synth eco-cones eco-layout eco-route-diff eco-trunk-report eco-checks eco-except \
        eco-signoff eco-equivalence eco-bench-base equivalence-final release-def release-def-fails eco-function picture-eco

$(ECO)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(SETTINGS_$*)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO)/source.inputs: $(ECO_PATCH) $(RTL_LIST) $(RTL_FILES) $(BENCH_FILES) design.json
$(ECO)/synth.inputs:  $(ECO)/source.inputs tools/synth.tcl $(SDC_FILES)
$(ECO)/cones.inputs:  $(ECO_NETLIST) $(FLOW_TCL) flow/eco_cones.tcl $(ECO_SETTINGS)
$(ECO)/layout.inputs: $(ECO_CONES) $(FINAL_GDS) $(FLOW_TCL) flow/functional_eco.tcl flow/stream.py $(ECO_SETTINGS) \
                      $(SDC_FILES)

# --------------------------------------------------------------
# Patched copy
# --------------------------------------------------------------

# The copy holds the patched RTL and bench, a file list and a design
# description that name the copy.
eco-source: $(ECO_DESIGN)
$(ECO_DESIGN): $(ECO)/source.inputs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	sed 's:^rtl/:$(ECO_SOURCE)/rtl/:' $(RTL_LIST) > $(ECO_SOURCE)/files.f
	sed -e 's:"rtl/:"$(ECO_SOURCE)/rtl/:' -e 's:"tb/:"$(ECO_SOURCE)/tb/:' design.json > $@

eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO)/synth.inputs $(ECO_DESIGN)
	@mkdir -p $(@D)
	$(SYNTHESIS) $(ECO_SOURCE)/files.f $(@D) $(LOG_BANKS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)

eco-cones: $(ECO_CONES)
$(ECO_CONES): $(ECO)/cones.inputs
	@mkdir -p $(@D)
	ECO_SETTINGS=$(ECO_SETTINGS) ECO_NETLIST=$(ECO_NETLIST) ECO_CONES=$@ \
	    $(LAYOUT) flow/eco_cones.tcl > $(@D)/cones.log 2>&1 || (tail -20 $(@D)/cones.log; false)
	@tail -1 $(@D)/cones.log

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------

# The ECO starts from the final database of release 1.0 and its
# parasitics. The router's figures and the nets that it moved beside the
# edited ones are printed.
eco-layout: $(ECO_GDS)
$(ECO_GDS): $(ECO)/layout.inputs
	@mkdir -p $(ECO)/layout $(ECO_FINAL)
	FLOW_BUILD=$(ECO) ECO_SETTINGS=$(ECO_SETTINGS) ECO_START=$(FINAL)/$(DESIGN).odb ECO_SPEF=$(FINAL)/$(DESIGN).spef \
	    ECO_CONES=$(ECO_CONES) $(LAYOUT) flow/functional_eco.tcl > $(ECO)/layout/eco.log 2>&1 || \
	    (tail -20 $(ECO)/layout/eco.log; false)
	@grep -E '^(ECO|before|router)' $(ECO)/layout/eco.log
	klayout -zz -r flow/stream.py -rd def=$(ECO_FINAL)/$(DESIGN).def -rd gds=$(ECO_FINAL)/stream.gds \
	    > $(ECO_FINAL)/stream.log 2>&1 || (tail -20 $(ECO_FINAL)/stream.log; false)
	mv $(ECO_FINAL)/stream.gds $@
	python3 scripts/eco_route_diff.py $(FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).def \
	    $(ECO)/layout/reports/eco_cells.txt $(ECO)/layout/reports/route_diff.txt

eco-route-diff: $(ECO_GDS)
	@cat $(ECO)/layout/reports/route_diff.txt

# The placement that sign-off holds frozen may lose exactly the cells of
# the old cones. Their list is written into the configuration's include.
eco-except: $(ECO_GDS)
	python3 scripts/eco_except.py $(ECO)/layout/reports/eco_cells.txt signoff/$(DESIGN)_eco.except.toml

# --------------------------------------------------------------
# Checks of the ECO database
# --------------------------------------------------------------

ECO_TRUNK_RUN = FLOW_BUILD=$(ECO) FLOW_CORNER=slow TRUNK_STAGE=final TRUNK_SPEF=$(ECO_FINAL)/$(DESIGN).spef \
    TRUNK_REPORT=$(ECO_TRUNK) $(LAYOUT) scripts/trunk_report.tcl > $(ECO)/trunk/trunk_report.log 2>&1

eco-trunk-report: $(ECO_GDS) scripts/trunk_report.tcl
	@mkdir -p $(ECO)/trunk
	$(ECO_TRUNK_RUN) || { cat $(ECO_TRUNK) 2>/dev/null || tail -20 $(ECO)/trunk/trunk_report.log; false; }
	@cat $(ECO_TRUNK)

eco-checks: $(ECO_GDS)
	$(MAKE) checks CHECK_DEF=$(ECO_FINAL)/$(DESIGN).def CHECK_NETLIST=$(ECO_FINAL)/$(DESIGN).v
	$(MAKE) check-link-gate RTL_LIST=$(ECO_SOURCE)/files.f

# Equivalence of a final netlist with its RTL, which also settles every
# compare point of sign-off's RTL check that rests on simulation
equivalence-final: $(FINAL_GDS)
	$(EQUIVALENCE) $(RTL_LIST) $(FINAL)/$(DESIGN).v $(FLOW)/equivalence_final $(LOG_BANKS)

eco-equivalence: $(ECO_GDS)
	$(EQUIVALENCE) $(ECO_SOURCE)/files.f $(ECO_FINAL)/$(DESIGN).v $(ECO)/equivalence $(LOG_BANKS) $(ECO)/synth/stages

# --------------------------------------------------------------
# Release 1.0 database
# --------------------------------------------------------------

# The frozen scripts must still give the released layout.
release-def: $(FINAL_GDS)
	md5sum -c $(RELEASE_DEF)

release-def-fails:
	@mkdir -p build/checks/cases
	printf 'VERSION 5.8 ;\nDESIGN anchovy_wlb ;\nEND DESIGN\n' > build/checks/cases/changed.def
	@if sed 's:$(FINAL)/$(DESIGN).def:build/checks/cases/changed.def:' $(RELEASE_DEF) | md5sum -c - ; then \
	    echo "the release check passed a changed layout"; false; \
	else \
	    echo "the release check rejects a changed layout"; \
	fi

# --------------------------------------------------------------
# Function of the patched copy
# --------------------------------------------------------------

# The checks of the ECO's configuration that need only the sources
eco-function: $(ECO_DESIGN)
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_eco -j 6

# The testbench of release 1.0, unchanged, on the patched RTL: every run
# must still end with BENCH PASS.
eco-bench-base: $(ECO_DESIGN)
	@mkdir -p $(ECO)/bench_base
	@failed=0; \
	while read -r line; do \
	    [ -z "$$line" ] && continue; \
	    log=$(ECO)/bench_base/$$(echo "$$line" | tr -c 'a-z0-9=\n' '_').log; \
	    $(BENCH_SIM) -f $(ECO_SOURCE)/files.f -f sim/models.f -f tb/bench.f $(BENCH_TOP) $$line $(BENCH_PERIOD) \
	        > $$log 2>&1; \
	    if tail -1 $$log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "pass  $$line"; \
	    else \
	        grep 'BENCH FAIL' $$log | head -3; echo "FAIL  $$line: $$log"; failed=$$((failed + 1)); \
	    fi; \
	done < tb/runs.txt; \
	[ $$failed -eq 0 ]

# Pictures of the ECO's layout: the whole die with its wires, and the
# north-east corner with the new cells highlighted. Highlights need the
# viewer's window mode, which runs offscreen here.
picture-eco: $(ECO_GDS)
	PICTURE_DEF=$(ECO_FINAL)/$(DESIGN).def PICTURE_PNG=$(ECO_FINAL)/$(DESIGN).png PICTURE_ROUTES=1 PICTURE_RESOLUTION=0.5 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_FINAL)/picture.log 2>&1
	PICTURE_DEF=$(ECO_FINAL)/$(DESIGN).def PICTURE_PNG=$(ECO_FINAL)/$(DESIGN)_cells.png PICTURE_HIGHLIGHT='eco*' \
	    PICTURE_AREA="200 80 306.126 193.05" PICTURE_RESOLUTION=0.1 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/picture.tcl > $(ECO_FINAL)/picture_cells.log 2>&1
