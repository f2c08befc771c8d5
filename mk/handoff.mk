# ==============================================================
# handoff.mk
# Hand-off views, their model check and integration tables
# ==============================================================

# The layout run that the views are labelled with, as runs/runs.rst
# numbers it. Set it for every new routed database.
HANDOFF_RUN  ?= 33
HANDOFF      := build/handoff

# The views come from the final database of the layout.
HANDOFF_BUILD ?= $(FLOW)
HANDOFF_FINAL := $(HANDOFF_BUILD)/final
HANDOFF_ENV   := FLOW_BUILD=$(HANDOFF_BUILD) HANDOFF_RUN=$(HANDOFF_RUN)
HANDOFF_LOGS := $(HANDOFF)/logs
VIEW_CORNERS := slow fast

HANDOFF_LAYOUT := $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v
HANDOFF_VIEWS  := $(HANDOFF_LAYOUT) $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).trunk.txt $(HANDOFF)/README.rst \
                  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN).$(corner).lib $(HANDOFF)/$(DESIGN).$(corner).spef \
                      $(HANDOFF)/$(DESIGN).func.$(corner).sdc $(HANDOFF)/$(DESIGN).func_1066.$(corner).sdc \
                      $(HANDOFF)/$(DESIGN).shift.$(corner).sdc)

.PHONY: handoff handoff-fails model-check model-check-fails integration-tables
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/work/func.$(corner).sdc $(HANDOFF)/work/func_1066.$(corner).sdc)

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------

SETTINGS_handoff := HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_BUILD=$(HANDOFF_BUILD)
$(FLOW)/handoff.inputs: $(HANDOFF_FINAL)/$(DESIGN).gds $(FLOW_TCL) flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_liberty.tcl \
                        flow/handoff_gds.py scripts/trunk_report.tcl $(SDC_FILES)

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_LAYOUT) &: $(FLOW)/handoff.inputs
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_LOGS)/layout.log 2>&1 || \
	    (tail -20 $(HANDOFF_LOGS)/layout.log; false)

$(HANDOFF)/$(DESIGN).func.%.sdc $(HANDOFF)/$(DESIGN).func_1066.%.sdc $(HANDOFF)/$(DESIGN).shift.%.sdc \
$(HANDOFF)/work/func.%.sdc $(HANDOFF)/work/func_1066.%.sdc: $(FLOW)/handoff.inputs
	@mkdir -p $(HANDOFF_LOGS)
	FLOW_CORNER=$* $(HANDOFF_ENV) $(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || \
	    (tail -20 $(HANDOFF_LOGS)/sdc_$*.log; false)

# Each corner's model is written in a session of its own.
$(HANDOFF)/$(DESIGN).%.lib: $(HANDOFF)/work/func.%.sdc
	FLOW_CORNER=$* $(HANDOFF_ENV) $(LAYOUT) flow/handoff_liberty.tcl > $(HANDOFF_LOGS)/liberty_$*.log 2>&1 || \
	    (tail -20 $(HANDOFF_LOGS)/liberty_$*.log; false)

# The kit's extraction rules hold one model, so every corner gets the
# same extraction.
$(HANDOFF)/$(DESIGN).%.spef: $(FLOW)/handoff.inputs
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL)/$(DESIGN).spef $@

# The stream is read back and compared with the database's, cell by
# cell and layer by layer.
GDS_VIEW = klayout -zz -r flow/handoff_gds.py -rd source=$(HANDOFF_FINAL)/$(DESIGN).gds

$(HANDOFF)/$(DESIGN).gds: $(FLOW)/handoff.inputs
	@mkdir -p $(HANDOFF_LOGS)
	cp $(HANDOFF_FINAL)/$(DESIGN).gds $@
	$(GDS_VIEW) -rd gds=$@ -rd top=$(DESIGN) -rd mode=check > $(HANDOFF_LOGS)/gds.log 2>&1 || \
	    { tail -20 $(HANDOFF_LOGS)/gds.log; rm -f $@; false; }
	@tail -1 $(HANDOFF_LOGS)/gds.log

# A missed target still leaves its report, whose last line says so, and
# the views go on. Any other failure stops them.
$(HANDOFF)/$(DESIGN).trunk.txt: $(FLOW)/handoff.inputs
	@mkdir -p $(HANDOFF_LOGS)
	FLOW_BUILD=$(HANDOFF_BUILD) FLOW_CORNER=slow TRUNK_STAGE=final TRUNK_SPEF=$(HANDOFF_FINAL)/$(DESIGN).spef TRUNK_REPORT=$@ \
	    $(LAYOUT) scripts/trunk_report.tcl > $(HANDOFF_LOGS)/trunk.log 2>&1 || \
	    { [ $$? -eq 2 ] && grep -Eq '^[1-9][0-9]* targets missed' $@ && echo "trunk report: targets missed, see $@"; } || \
	    { tail -20 $(HANDOFF_LOGS)/trunk.log; rm -f $@; false; }

$(HANDOFF)/README.rst: $(FLOW)/handoff.inputs doc/handoff.rst
	@mkdir -p $(@D)
	sed 's/^\.\. |run| replace:: .*$$/.. |run| replace:: run $(HANDOFF_RUN)/' doc/handoff.rst > $@

# The view check must find a stream that lost one shape of its top cell.
handoff-fails: $(HANDOFF)/$(DESIGN).gds
	@mkdir -p $(HANDOFF)/work/cases
	klayout -zz -r tests/cases/drop_gds_shape.py -rd gds=$(HANDOFF)/$(DESIGN).gds -rd out=$(HANDOFF)/work/cases/$(DESIGN).gds
	$(call expect_failure,gds_view,$(HANDOFF)/work/cases/dropped_shape.log,^gds_view .*: cell $(DESIGN) [0-9]+/[0-9]+: ,\
	    $(GDS_VIEW) -rd gds=$(HANDOFF)/work/cases/$(DESIGN).gds -rd top=$(DESIGN) -rd mode=check)
	rm -f $(HANDOFF)/work/cases/$(DESIGN).gds

# --------------------------------------------------------------
# Model check
# --------------------------------------------------------------

MODEL_CHECK := build/model_check

MODEL_RUN = MODEL_LAYOUT="FLOW_BUILD=$(HANDOFF_BUILD) $(LAYOUT)" tclsh scripts/model_check.tcl $(HANDOFF)

# The views are checked at both speed grades.
model-check: handoff
	$(MODEL_RUN) $(HANDOFF)/$(DESIGN).slow.lib $(HANDOFF)/$(DESIGN).fast.lib $(MODEL_CHECK)
	MODEL_MODE=func_1066 $(MODEL_RUN) $(HANDOFF)/$(DESIGN).slow.lib $(HANDOFF)/$(DESIGN).fast.lib $(MODEL_CHECK)_1066

# The check must find one setup arc of the slow model moved by 25 ps.
model-check-fails: handoff
	@mkdir -p $(MODEL_CHECK)/cases
	tclsh tests/cases/shift_liberty_arc.tcl $(HANDOFF)/$(DESIGN).slow.lib s_axi_wvalid clk_core setup_rising 25 \
	    $(MODEL_CHECK)/cases/shifted_arc.slow.lib
	$(call expect_failure,model_check,$(MODEL_CHECK)/cases/shifted_arc.log,^s_axi_wvalid +CLK_CORE +setup +slow .* MISS,\
	    $(MODEL_RUN) $(MODEL_CHECK)/cases/shifted_arc.slow.lib $(HANDOFF)/$(DESIGN).fast.lib $(MODEL_CHECK)/cases)

# --------------------------------------------------------------
# Integration notes
# --------------------------------------------------------------

# Rewrites the generated tables of doc/integration.rst from the views,
# the model check and the last sign-off report under build/.
integration-tables: handoff
	HANDOFF_DEF=$(HANDOFF_FINAL)/$(DESIGN).def tclsh scripts/integration_tables.tcl $(HANDOFF) $(MODEL_CHECK)/model_check.txt doc/integration.rst
