# ==============================================================
# Makefile
# Build, layout and checks of anchovy_wlb
# ==============================================================

include tools/tools.mk

DESIGN     := anchovy_wlb
LOG_BANKS  ?= 8
RTL_LIST   ?= rtl/files.f
FLOW       := build/flow

NETLIST    := $(FLOW)/synth/$(DESIGN).v
FLOORPLAN  := $(FLOW)/floorplan/$(DESIGN).odb
PLACED     := $(FLOW)/place/$(DESIGN).odb
PLACED_DEF := $(FLOW)/place/$(DESIGN).def

RTL_FILES   = $(shell sed -e 's://.*::' -e 's:#.*::' -e '/^ *+incdir+/d' $(RTL_LIST) 2>/dev/null)
SDC_FILES  := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
FLOW_TCL   := flow/setup.tcl flow/settings.tcl

.PHONY: all synth floorplan place picture check-floorplan check-floorplan-fails \
        ci-flow equivalence early clean-flow FORCE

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
$(FLOW)/place.inputs:     $(FLOORPLAN) $(FLOW_TCL) flow/place.tcl flow/scan.tcl $(SDC_FILES)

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

picture: $(PLACED)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW)/place/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW)/place/picture.log 2>&1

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

ci-flow: check-floorplan check-floorplan-fails

equivalence: $(PLACED)
	$(EQUIVALENCE) $(RTL_LIST) $(FLOW)/place/$(DESIGN).v $(FLOW)/equivalence $(LOG_BANKS)

early: $(PLACED)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

clean-flow:
	rm -rf $(FLOW)

# --------------------------------------------------------------
# Other areas
# --------------------------------------------------------------

-include mk/*.mk
