# ==============================================================
# metal_eco.mk
# Release 2.1: reload change on the spares of release 2.0
# ==============================================================

# The change patches a copy of the release 2.0 RTL, model and bench,
# resynthesizes the copy for the equivalence check, and connects spare
# cells of release 2.0's final database with metal alone.
ECO21          := build/eco21
ECO21_PATCH    := eco/reload_id.patch
ECO21_SETTINGS := eco/reload_id.tcl
ECO21_SOURCE   := $(ECO21)/src
ECO21_DESIGN   := $(ECO21_SOURCE)/design.json
ECO21_NETLIST  := $(ECO21)/synth/$(DESIGN).v
ECO21_EDIT     := $(ECO21)/edit
ECO21_FINAL    := $(ECO21)/final
ECO21_GDS      := $(ECO21_FINAL)/$(DESIGN).gds
ECO21_TRUNK    := $(ECO21)/trunk/trunk_report.txt
RELEASE_2_0    := release/2.0.md5

ECO21_ENV := FLOW_BUILD=$(ECO21) ECO_SETTINGS=$(ECO21_SETTINGS)

.PHONY: eco21-source eco21-synth eco21-synth-change eco21-equivalence-synth eco21-equivalence-fails eco21-layout eco21-trunk-report eco21-checks eco21-equivalence eco21-function \
        release-2.0 release-2.0-fails picture-eco21 signoff-2.0

$(ECO21)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(SETTINGS_$*)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

ECO21_COPIED := $(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv) tb/bench.f tb/runs.txt tb/pending \
                model/anchovy_wlb_model_pkg.sv design.json design_1200.json tests/test_mode_tb.sv
$(ECO21)/source.inputs: $(ECO21_PATCH) $(ECO21_COPIED)
$(ECO21)/synth.inputs:  $(ECO21)/source.inputs tools/synth.tcl $(SDC_FILES)
$(ECO21)/layout.inputs: $(FINAL_GDS) $(ECO21_SETTINGS) $(FLOW_TCL) flow/metal_eco.tcl flow/metal_route.tcl \
                        flow/metal_final.tcl scripts/hold_nets.py scripts/splice_routes.py scripts/net_wires.py flow/stream.py $(SDC_FILES)

# --------------------------------------------------------------
# Patched copy
# --------------------------------------------------------------

# The copy holds the patched RTL, model, bench and test-mode bench, with
# a file list and design descriptions of both grades that name the copy.
eco21-source: $(ECO21_DESIGN)
$(ECO21_DESIGN): $(ECO21)/source.inputs
	rm -rf $(ECO21_SOURCE)
	mkdir -p $(ECO21_SOURCE)
	cp -r rtl tb model design.json design_1200.json $(ECO21_SOURCE)/
	mkdir -p $(ECO21_SOURCE)/tests && cp tests/test_mode_tb.sv $(ECO21_SOURCE)/tests/
	patch -d $(ECO21_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(ECO21_PATCH)
	sed 's:^rtl/:$(ECO21_SOURCE)/rtl/:' $(RTL_LIST) > $(ECO21_SOURCE)/files.f
	for file in design.json design_1200.json; do \
	    sed -i -e 's:"rtl/:"$(ECO21_SOURCE)/rtl/:' -e 's:"tb/:"$(ECO21_SOURCE)/tb/:' -e 's:"model/:"$(ECO21_SOURCE)/model/:' \
	        $(ECO21_SOURCE)/$$file; \
	done

eco21-synth: $(ECO21_NETLIST)
$(ECO21_NETLIST): $(ECO21)/synth.inputs $(ECO21_DESIGN)
	@mkdir -p $(@D)
	$(SYNTHESIS) $(ECO21_SOURCE)/files.f $(@D) $(LOG_BANKS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)

# The sign-off's register-by-register proof compares the layout with a
# synthesized netlist. A new synthesis of the patched RTL shapes the
# SEC-DED trees differently from release 2.0's, and one syndrome register
# stays undecided against the layout, so the change is applied to
# release 2.0's synthesized netlist as well. That netlist is proved
# against the patched RTL in full (eco21-equivalence-synth).
ECO21_CHANGED := $(ECO21)/synth_change/$(DESIGN).v

eco21-synth-change: $(ECO21_CHANGED)
$(ECO21_CHANGED): $(NETLIST) eco/reload_id.synth scripts/patch_netlist.py
	@mkdir -p $(@D)
	python3 scripts/patch_netlist.py $(NETLIST) eco/reload_id.synth $@

eco21-equivalence-synth: $(ECO21_CHANGED) $(ECO21_DESIGN)
	$(EQUIVALENCE) $(ECO21_SOURCE)/files.f $(ECO21_CHANGED) $(ECO21)/equivalence_synth $(LOG_BANKS) $(FLOW)/synth/stages

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------

# The spares are connected on release 2.0's final database, the changed
# nets are routed in a scratch copy where every other net is held as
# special metal, and their wires are spliced back into the database.
eco21-layout: $(ECO21_GDS)
$(ECO21_GDS): $(ECO21)/layout.inputs
	@mkdir -p $(ECO21_EDIT) $(ECO21_FINAL)
	$(ECO21_ENV) ECO_START=$(FINAL)/$(DESIGN).odb $(LAYOUT) flow/metal_eco.tcl > $(ECO21_EDIT)/edit.log 2>&1 || \
	    (tail -20 $(ECO21_EDIT)/edit.log; false)
	@grep -E '^ECO ' $(ECO21_EDIT)/edit.log
	python3 scripts/hold_nets.py $(ECO21_EDIT)/$(DESIGN).def $(ECO21_EDIT)/changed_nets.txt $(ECO21_EDIT)/taps.txt \
	    $(ECO21_EDIT)/scratch.def
	$(ECO21_ENV) $(LAYOUT) flow/metal_route.tcl > $(ECO21_EDIT)/route.log 2>&1 || (tail -20 $(ECO21_EDIT)/route.log; false)
	@grep -E '^router violations' $(ECO21_EDIT)/route.log
	python3 scripts/splice_routes.py $(ECO21_EDIT)/$(DESIGN).def $(ECO21_EDIT)/routed.def $(ECO21_EDIT)/changed_nets.txt \
	    $(ECO21_EDIT)/taps.txt $(ECO21_EDIT)/spliced.def
	$(ECO21_ENV) $(LAYOUT) flow/metal_final.tcl > $(ECO21_FINAL)/final.log 2>&1 || (tail -20 $(ECO21_FINAL)/final.log; false)
	{ cat $(ECO21_EDIT)/changed_nets.txt; cut -d' ' -f1 $(ECO21_EDIT)/taps.txt; } > $(ECO21_EDIT)/all_nets.txt
	python3 scripts/net_wires.py $(ECO21_FINAL)/$(DESIGN).def $(ECO21_EDIT)/all_nets.txt $(ECO21_FINAL)/reports/change_nets.txt
	@cat $(ECO21_FINAL)/reports/wns.txt $(ECO21_FINAL)/reports/hold.txt $(ECO21_FINAL)/reports/change_nets.txt
	klayout -zz -r flow/stream.py -rd def=$(ECO21_FINAL)/$(DESIGN).def -rd gds=$(ECO21_FINAL)/stream.gds \
	    > $(ECO21_FINAL)/stream.log 2>&1 || (tail -20 $(ECO21_FINAL)/stream.log; false)
	mv $(ECO21_FINAL)/stream.gds $@

# --------------------------------------------------------------
# Checks of the change's database
# --------------------------------------------------------------

ECO21_TRUNK_RUN = FLOW_BUILD=$(ECO21) FLOW_CORNER=slow TRUNK_STAGE=final TRUNK_SPEF=$(ECO21_FINAL)/$(DESIGN).spef \
    TRUNK_REPORT=$(ECO21_TRUNK) $(LAYOUT) scripts/trunk_report.tcl > $(ECO21)/trunk/trunk_report.log 2>&1

eco21-trunk-report: $(ECO21_GDS) scripts/trunk_report.tcl
	@mkdir -p $(ECO21)/trunk
	$(ECO21_TRUNK_RUN) || { cat $(ECO21_TRUNK) 2>/dev/null || tail -20 $(ECO21)/trunk/trunk_report.log; false; }
	@cat $(ECO21_TRUNK)

# The scan chains are those of release 2.0's placement, which the change
# keeps.
eco21-checks: $(ECO21_GDS) $(ECO21_DESIGN)
	$(MAKE) checks CHECK_DEF=$(ECO21_FINAL)/$(DESIGN).def CHECK_NETLIST=$(ECO21_FINAL)/$(DESIGN).v CHECKS_DIR=$(ECO21)/checks
	$(MAKE) check-link-gate RTL_LIST=$(ECO21_SOURCE)/files.f BENCH_ROOT=$(ECO21_SOURCE) CHECKS_DIR=$(ECO21)/checks

eco21-equivalence: $(ECO21_GDS) $(ECO21_NETLIST)
	$(EQUIVALENCE) $(ECO21_SOURCE)/files.f $(ECO21_FINAL)/$(DESIGN).v $(ECO21)/equivalence $(LOG_BANKS) $(ECO21)/synth/stages

# The proof must refuse release 2.0's final netlist against the patched
# RTL, which differs from it in ID and in the reload.
eco21-equivalence-fails: $(FINAL_GDS) $(ECO21_DESIGN)
	@if $(EQUIVALENCE) $(ECO21_SOURCE)/files.f $(FINAL)/$(DESIGN).v $(ECO21)/equivalence_fails $(LOG_BANKS) \
	        $(FLOW)/synth/stages > $(ECO21)/equivalence_fails.log 2>&1; then \
	    tail -3 $(ECO21)/equivalence_fails.log; echo "the proof passed release 2.0 against the patched RTL"; false; \
	elif grep -q 'Verdict: NOT-EQUIVALENT' $(ECO21)/equivalence_fails/run.log; then \
	    grep -m1 'Verdict' $(ECO21)/equivalence_fails/run.log; echo "the proof refuses release 2.0 against the patched RTL"; \
	else \
	    tail -5 $(ECO21)/equivalence_fails.log; echo "the proof failed without a verdict"; false; \
	fi

# --------------------------------------------------------------
# Function of the patched copy
# --------------------------------------------------------------

# The checks of both configurations that need only the sources; the
# mutants run at 1,200 MHz.
eco21-function: $(ECO21_DESIGN)
	signoff run signoff/$(DESIGN)_2_1_1200.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_2_1_1200 -j 6
	signoff run signoff/$(DESIGN)_2_1.toml --only lock,design,bench --out build/ci/signoff_2_1 -j 6

# --------------------------------------------------------------
# Release 2.0 database
# --------------------------------------------------------------

# The scripts at HEAD must still give release 2.0's final layout.
release-2.0: $(FINAL_GDS)
	md5sum -c $(RELEASE_2_0)

release-2.0-fails:
	@mkdir -p build/checks/cases
	printf 'VERSION 5.8 ;\nDESIGN anchovy_wlb ;\nEND DESIGN\n' > build/checks/cases/changed_2_0.def
	@if sed "s:  .*:  build/checks/cases/changed_2_0.def:" $(RELEASE_2_0) | md5sum -c - --quiet 2>/dev/null; then \
	    echo "the release 2.0 check passed a changed layout"; false; \
	else \
	    echo "the release 2.0 check rejects a changed layout"; \
	fi

# Release 2.0's own sign-off at both grades (run 25), outside the
# release run of 2.1
signoff-2.0: $(FINAL_GDS)
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF) -j $(TOOL_THREADS) $(SIGNOFF_OPTIONS)
	signoff run signoff/$(DESIGN)_1200.toml --out $(SIGNOFF)_1200 -j $(TOOL_THREADS) $(SIGNOFF_OPTIONS)

# --------------------------------------------------------------
# Pictures
# --------------------------------------------------------------

# The north-east corner with the reused spares and the changed nets
# highlighted. Highlights
# need the viewer's window mode, which runs offscreen here.
picture-eco21: $(ECO21_GDS)
	PICTURE_DEF=$(ECO21_FINAL)/$(DESIGN).def PICTURE_PNG=$(ECO21_FINAL)/$(DESIGN)_change.png \
	    PICTURE_HIGHLIGHT='spare_apb_0_and2x2_0 spare_apb_0_invx2_0 spare_apb_0_invx2_1 spare_apb_0_nand2xp5_0 spare_apb_0_nand2xp5_1 spare_apb_0_nor2xp33_0 spare_apb_0_or2x2_0' \
	    PICTURE_NETS=$(ECO21_EDIT)/all_nets.txt PICTURE_AREA="240 160 306 192" PICTURE_RESOLUTION=0.04 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/picture.tcl > $(ECO21_FINAL)/picture.log 2>&1
