# ==============================================================
# Makefile
# Build, layout and checks of anchovy_wlb
# ==============================================================

include tools/tools.mk

# The kit's platform folder and the kit itself, where the machine's
# environment does not name them (the defaults of .ci/run)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# CONFIG names the sign-off configuration of the 1,066 MHz grade, whose
# design description gives the bank count: anchovy_wlb for the eight-bank
# block, anchovy_wlb_log6 for the six-bank derivative. Each design has a
# build folder of its own, so both can be built in one checkout.
DESIGN      := anchovy_wlb
CONFIG      ?= anchovy_wlb
VARIANT     := $(patsubst $(DESIGN)%,%,$(CONFIG))
DESIGN_JSON := $(shell sed -n 's/^design *= *"\(.*\)"/\1/p' signoff/$(CONFIG).toml)
LOG_BANKS   := $(shell sed -n '/"defines"/,/}/s/.*"LOG_BANKS": *\([0-9]*\).*/\1/p' $(DESIGN_JSON) | head -1)
ifeq ($(LOG_BANKS),)
$(error signoff/$(CONFIG).toml names no design description with a LOG_BANKS define)
endif
RTL_LIST    ?= rtl/files.f
FLOW        := build/flow$(VARIANT)
export FLOW_BUILD := $(FLOW)

NETLIST    := $(FLOW)/synth/$(DESIGN).v
FLOORPLAN  := $(FLOW)/floorplan/$(DESIGN).odb
PLACED     := $(FLOW)/place/$(DESIGN).odb
PLACED_DEF := $(FLOW)/place/$(DESIGN).def
CLOCKED    := $(FLOW)/clock/$(DESIGN).odb
ROUTED     := $(FLOW)/route/$(DESIGN).odb
PATCHED    := $(FLOW)/eco/$(DESIGN).odb
FINAL      := $(FLOW)/final
FINAL_GDS  := $(FINAL)/$(DESIGN).gds
TRUNK      := $(FLOW)/trunk/trunk_report.txt
SIGNOFF    := build/signoff/$(CONFIG)

RTL_FILES   = $(shell sed -e 's://.*::' -e 's:#.*::' -e '/^ *+incdir+/d' $(RTL_LIST) 2>/dev/null)
SDC_FILES  := constraints/func.sdc constraints/func_body.sdc constraints/shift.sdc constraints/common.sdc
FLOW_TCL   := flow/setup.tcl flow/settings.tcl $(LAYOUT_HOOKS)

.PHONY: all synth floorplan place clock route eco final trunk-report trunk-report-fails signoff signoff-both picture picture-final \
        check-floorplan check-floorplan-fails ci-flow equivalence equivalence-final early clean-flow FORCE

all: place

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their
# dates. Each stamp is rewritten only when the checksums differ.
$(FLOW)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(SETTINGS_$*)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

SETTINGS_synth := LOG_BANKS=$(LOG_BANKS)

$(FLOW)/synth.inputs:     $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILES)
$(FLOW)/floorplan.inputs: $(NETLIST) $(FLOW_TCL) flow/floorplan.tcl $(SDC_FILES)
$(FLOW)/place.inputs:     $(FLOORPLAN) $(FLOW_TCL) flow/place.tcl flow/scan.tcl flow/spares.tcl $(SDC_FILES)
$(FLOW)/clock.inputs:     $(PLACED) $(FLOW_TCL) flow/clock.tcl flow/scan.tcl scripts/balance_clock.tcl $(SDC_FILES)
$(FLOW)/route.inputs:     $(CLOCKED) $(FLOW_TCL) flow/route.tcl $(SDC_FILES)
$(FLOW)/eco.inputs:       $(ROUTED) $(FLOW_TCL) flow/eco.tcl $(SDC_FILES)
$(FLOW)/final.inputs:     $(PATCHED) $(FLOW_TCL) flow/final.tcl flow/stream.py $(SDC_FILES)

# --------------------------------------------------------------
# Stages
# --------------------------------------------------------------

synth: $(NETLIST)
$(NETLIST): $(FLOW)/synth.inputs
	@mkdir -p $(@D)
	$(SYNTHESIS) $(RTL_LIST) $(@D) $(LOG_BANKS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)

floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(FLOW)/floorplan.inputs
	@mkdir -p $(@D)
	$(LAYOUT) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; false)

place: $(PLACED)
$(PLACED): $(FLOW)/place.inputs
	@mkdir -p $(@D)
	$(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; false)
	@cat $(@D)/reports/wns.txt $(@D)/reports/tns.txt

clock: $(CLOCKED)
$(CLOCKED): $(FLOW)/clock.inputs
	@mkdir -p $(@D)
	$(LAYOUT) flow/clock.tcl > $(@D)/clock.log 2>&1 || (tail -20 $(@D)/clock.log; false)
	@cat $(@D)/reports/clock_tree.txt

route: $(ROUTED)
$(ROUTED): $(FLOW)/route.inputs
	@mkdir -p $(@D)
	$(LAYOUT) flow/route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; false)
	@cat $(@D)/reports/wns.txt $(@D)/reports/tns.txt $(@D)/reports/hold.txt

eco: $(PATCHED)
$(PATCHED): $(FLOW)/eco.inputs
	@mkdir -p $(@D)
	$(LAYOUT) flow/eco.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; false)
	@cat $(@D)/reports/wns.txt $(@D)/reports/tns.txt $(@D)/reports/hold.txt

# KLayout streams the final DEF with the cell layouts.
final: $(FINAL_GDS)
$(FINAL_GDS): $(FLOW)/final.inputs
	@mkdir -p $(FINAL)
	$(LAYOUT) flow/final.tcl > $(FINAL)/final.log 2>&1 || (tail -20 $(FINAL)/final.log; false)
	klayout -zz -r flow/stream.py -rd def=$(FINAL)/$(DESIGN).def -rd gds=$(FINAL)/stream.gds \
	    > $(FINAL)/stream.log 2>&1 || (tail -20 $(FINAL)/stream.log; false)
	mv $(FINAL)/stream.gds $@

TRUNK_RUN = FLOW_CORNER=slow TRUNK_STAGE=final TRUNK_SPEF=$(FINAL)/$(DESIGN).spef TRUNK_REPORT=$(TRUNK) \
    $(LAYOUT) scripts/trunk_report.tcl > $(FLOW)/trunk/trunk_report.log 2>&1

trunk-report: $(TRUNK)
$(TRUNK): $(FINAL_GDS) scripts/trunk_report.tcl
	@mkdir -p $(@D)
	$(TRUNK_RUN) || { cat $@ 2>/dev/null || tail -20 $(@D)/trunk_report.log; mv -f $@ $(@D)/trunk_report_missed.txt; false; }
	@cat $@

# The trunk report must refuse a layout without its parasitics.
trunk-report-fails: $(FINAL_GDS)
	@mkdir -p $(FLOW)/trunk
	@if FLOW_CORNER=slow TRUNK_STAGE=final TRUNK_SPEF=$(FLOW)/trunk/missing.spef TRUNK_REPORT=$(FLOW)/trunk/missing.txt \
	        $(LAYOUT) scripts/trunk_report.tcl > $(FLOW)/trunk/missing.log 2>&1; then \
	    echo "trunk report ran without parasitics"; false; \
	elif grep -q "missing.spef is missing" $(FLOW)/trunk/missing.log; then \
	    echo "trunk report refuses a layout without parasitics"; \
	else \
	    tail -5 $(FLOW)/trunk/missing.log; false; \
	fi

# The release run, from a clean checkout. Release 4.0 is first rebuilt
# from its commit with the checksums of both final DEFs, which are the
# [frozen] starts. Both designs are then built at this commit,
# one after the other, since they share the machine's cores and the
# router repeats itself only on a quiet machine. Each design gets its
# views and their model check at both grades, and the sign-off of both
# configurations with the release bars, two at a time on 7 threads each.
# Each design then gets the trunk report, the project's own checks, its
# cell counts against the hold limits, the link gate check and the
# equivalence of its final netlist. A release compares its figures with
# runs/signoff.csv, so a layout that moves them is first signed off
# with SIGNOFF_OPTIONS=--record, which writes that file, and the file is
# committed before the release run.
SIGNOFF_OPTIONS ?= --release
SIGNOFF_THREADS ?= 7
DERIVATIVE       := anchovy_wlb_log6
DESIGNS          := $(DESIGN) $(DERIVATIVE)

signoff:
	@mkdir -p build/release
	status=0; \
	$(MAKE) release-4.0 || status=1; \
	for config in $(DESIGNS); do \
	    $(MAKE) CONFIG=$$config final || status=1; \
	done; \
	for config in $(DESIGNS); do \
	    $(MAKE) CONFIG=$$config handoff model-check || status=1; \
	    $(MAKE) CONFIG=$$config signoff-both || status=1; \
	done; \
	for config in $(DESIGNS); do \
	    $(MAKE) CONFIG=$$config trunk-report || status=1; \
	    $(MAKE) CONFIG=$$config checks CHECK_STAGE=final || status=1; \
	    $(MAKE) CONFIG=$$config cell-counts || status=1; \
	    $(MAKE) CONFIG=$$config check-link-gate || status=1; \
	    $(MAKE) CONFIG=$$config equivalence-final || status=1; \
	done; \
	exit $$status

# Sign-off of both grades while working, with its own options
signoff-both: $(FINAL_GDS)
	signoff run signoff/$(CONFIG).toml --out $(SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) & first=$$!; \
	status=0; \
	signoff run signoff/$(CONFIG)_1200.toml --out $(SIGNOFF)_1200 -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	wait $$first || status=1; \
	exit $$status

picture: $(PLACED)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW)/place/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW)/place/picture.log 2>&1

picture-final: $(FINAL_GDS)
	PICTURE_DEF=$(FINAL)/$(DESIGN).def PICTURE_PNG=$(FINAL)/$(DESIGN).png PICTURE_ROUTES=1 PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(FINAL)/picture.log 2>&1

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

CHECK := openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(PLACED)
	CHECK_DEF=$(FLOW)/floorplan/$(DESIGN).def CHECK_STAGE=floorplan $(CHECK)
	CHECK_DEF=$(PLACED_DEF) CHECK_STAGE=place $(CHECK)

# The check must reject a bank row macro in the wrong orientation.
check-floorplan-fails:
	@mkdir -p $(FLOW)/check
	@if CHECK_DEF=tests/cases/flipped_bank.def CHECK_STAGE=macros $(CHECK) > $(FLOW)/check/flipped_bank.log 2>&1; then \
	    echo "check-floorplan passed a flipped bank"; false; \
	elif grep -q "orientation" $(FLOW)/check/flipped_bank.log; then \
	    echo "check-floorplan rejects a flipped bank"; \
	else \
	    cat $(FLOW)/check/flipped_bank.log; false; \
	fi
	@if CHECK_DEF=tests/cases/moved_outline.def CHECK_STAGE=macros $(CHECK) > $(FLOW)/check/moved_outline.log 2>&1; then \
	    echo "check-floorplan passed a moved outline"; false; \
	elif grep -q "FAIL outline" $(FLOW)/check/moved_outline.log; then \
	    echo "check-floorplan rejects a moved outline"; \
	else \
	    cat $(FLOW)/check/moved_outline.log; false; \
	fi

ci-flow: check-floorplan check-floorplan-fails

equivalence: $(PLACED)
	$(EQUIVALENCE) $(RTL_LIST) $(FLOW)/place/$(DESIGN).v $(FLOW)/equivalence $(LOG_BANKS) $(FLOW)/synth/stages

# Equivalence of the final netlist with the RTL, which also settles
# every compare point of sign-off's RTL check that rests on simulation
equivalence-final: $(FINAL_GDS)
	$(EQUIVALENCE) $(RTL_LIST) $(FINAL)/$(DESIGN).v $(FLOW)/equivalence_final $(LOG_BANKS) $(FLOW)/synth/stages

early: $(PLACED)
	signoff run signoff/$(CONFIG)_1200.toml --early $(PLACED_DEF)

clean-flow:
	rm -rf $(FLOW)

# --------------------------------------------------------------
# Other areas
# --------------------------------------------------------------

-include mk/*.mk
