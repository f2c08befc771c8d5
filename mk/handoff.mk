# ==============================================================
# handoff.mk
# Hand-off views, their model check and integration tables
# ==============================================================

# The layout run that each design's views are labelled with, as
# runs/runs.rst numbers it. Set it for every new routed database.
HANDOFF_RUN_anchovy_wlb      := 44
HANDOFF_RUN_anchovy_wlb_log6 := 44
HANDOFF_RUN ?= $(HANDOFF_RUN_$(CONFIG))

# Each design's views carry a name of their own, so that both blocks can
# stand in one library: anchovy_wlb for the eight-bank block and
# anchovy_wlb_log6 for the derivative. Both databases keep the block
# name anchovy_wlb, and only the views are renamed.
VIEW    := $(DESIGN)$(VARIANT)
HANDOFF := build/handoff$(VARIANT)

# The views come from the final database of the layout.
HANDOFF_BUILD ?= $(FLOW)
HANDOFF_FINAL := $(HANDOFF_BUILD)/final
HANDOFF_ENV   := FLOW_BUILD=$(HANDOFF_BUILD) HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=$(VIEW)
HANDOFF_LOGS  := $(HANDOFF)/logs
VIEW_CORNERS  := slow fast

HANDOFF_LAYOUT := $(HANDOFF)/$(VIEW).lef $(HANDOFF)/$(VIEW).v $(HANDOFF)/$(VIEW).pg.v
HANDOFF_VIEWS  := $(HANDOFF_LAYOUT) $(HANDOFF)/$(VIEW).gds $(HANDOFF)/$(VIEW).trunk.txt $(HANDOFF)/README.rst \
                  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(VIEW).$(corner).lib $(HANDOFF)/$(VIEW).$(corner).spef \
                      $(HANDOFF)/$(VIEW).func.$(corner).sdc $(HANDOFF)/$(VIEW).func_1066.$(corner).sdc \
                      $(HANDOFF)/$(VIEW).shift.$(corner).sdc)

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

$(HANDOFF)/$(VIEW).func.%.sdc $(HANDOFF)/$(VIEW).func_1066.%.sdc $(HANDOFF)/$(VIEW).shift.%.sdc \
$(HANDOFF)/work/func.%.sdc $(HANDOFF)/work/func_1066.%.sdc: $(FLOW)/handoff.inputs
	@mkdir -p $(HANDOFF_LOGS)
	FLOW_CORNER=$* $(HANDOFF_ENV) $(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || \
	    (tail -20 $(HANDOFF_LOGS)/sdc_$*.log; false)

# Each corner's model is written in a session of its own.
$(HANDOFF)/$(VIEW).%.lib: $(HANDOFF)/work/func.%.sdc
	FLOW_CORNER=$* $(HANDOFF_ENV) $(LAYOUT) flow/handoff_liberty.tcl > $(HANDOFF_LOGS)/liberty_$*.log 2>&1 || \
	    (tail -20 $(HANDOFF_LOGS)/liberty_$*.log; false)

# The kit's extraction rules hold one model, so every corner gets the
# same extraction. A renamed view takes its name in the header.
$(HANDOFF)/$(VIEW).%.spef: $(FLOW)/handoff.inputs
	@mkdir -p $(@D)
ifeq ($(VIEW),$(DESIGN))
	cp $(HANDOFF_FINAL)/$(DESIGN).spef $@
else
	sed '1,20s/^\*DESIGN "$(DESIGN)"$$/*DESIGN "$(VIEW)"/' $(HANDOFF_FINAL)/$(DESIGN).spef > $@.new
	head -20 $@.new | grep -q '^\*DESIGN "$(VIEW)"$$' || { echo "$(HANDOFF_FINAL)/$(DESIGN).spef names no design $(DESIGN)"; false; }
	mv $@.new $@
endif

# The stream is read back and compared with the database's, cell by
# cell and layer by layer.
GDS_VIEW = klayout -zz -r flow/handoff_gds.py -rd source=$(HANDOFF_FINAL)/$(DESIGN).gds

$(HANDOFF)/$(VIEW).gds: $(FLOW)/handoff.inputs
	@mkdir -p $(HANDOFF_LOGS)
ifeq ($(VIEW),$(DESIGN))
	cp $(HANDOFF_FINAL)/$(DESIGN).gds $@
	$(GDS_VIEW) -rd gds=$@ -rd top=$(VIEW) -rd mode=check > $(HANDOFF_LOGS)/gds.log 2>&1 || \
	    { tail -20 $(HANDOFF_LOGS)/gds.log; rm -f $@; false; }
else
	$(GDS_VIEW) -rd gds=$@.new -rd top=$(VIEW) > $(HANDOFF_LOGS)/gds.log 2>&1 || \
	    { tail -20 $(HANDOFF_LOGS)/gds.log; rm -f $@.new; false; }
	mv $@.new $@
endif
	@tail -1 $(HANDOFF_LOGS)/gds.log

# A missed target still leaves its report, whose last line says so, and
# the views go on. Any other failure stops them.
$(HANDOFF)/$(VIEW).trunk.txt: $(FLOW)/handoff.inputs
	@mkdir -p $(HANDOFF_LOGS)
	FLOW_BUILD=$(HANDOFF_BUILD) FLOW_CORNER=slow TRUNK_STAGE=final TRUNK_SPEF=$(HANDOFF_FINAL)/$(DESIGN).spef TRUNK_REPORT=$@ \
	    $(LAYOUT) scripts/trunk_report.tcl > $(HANDOFF_LOGS)/trunk.log 2>&1 || \
	    { [ $$? -eq 2 ] && grep -Eq '^[1-9][0-9]* targets missed' $@ && echo "trunk report: targets missed, see $@"; } || \
	    { tail -20 $(HANDOFF_LOGS)/trunk.log; rm -f $@; false; }

# The file table of the document leaves room for the longer name, so
# each renamed row gives up as many spaces as the name gains.
VIEW_GAIN := $(shell printf '%s' '$(VARIANT)' | wc -c)

$(HANDOFF)/README.rst: $(FLOW)/handoff.inputs doc/handoff.rst
	@mkdir -p $(@D)
	sed -e 's/^\.\. |run| replace:: .*$$/.. |run| replace:: run $(HANDOFF_RUN)/' \
	    -e 's/^``$(DESIGN)\.\([^`]*\)`` \{$(VIEW_GAIN)\}/``$(VIEW).\1``/' \
	    -e 's/``$(DESIGN)\([.`]\)/``$(VIEW)\1/g' doc/handoff.rst > $@

# The view check must find a stream that lost one shape of its top cell.
handoff-fails: $(HANDOFF)/$(VIEW).gds
	@mkdir -p $(HANDOFF)/work/cases
	klayout -zz -r tests/cases/drop_gds_shape.py -rd gds=$(HANDOFF)/$(VIEW).gds -rd out=$(HANDOFF)/work/cases/$(VIEW).gds
	$(call expect_failure,gds_view,$(HANDOFF)/work/cases/dropped_shape.log,^gds_view .*: cell $(VIEW) [0-9]+/[0-9]+: ,\
	    $(GDS_VIEW) -rd gds=$(HANDOFF)/work/cases/$(VIEW).gds -rd top=$(VIEW) -rd mode=check)
	rm -f $(HANDOFF)/work/cases/$(VIEW).gds

# --------------------------------------------------------------
# Model check
# --------------------------------------------------------------

MODEL_CHECK := build/model_check$(VARIANT)

MODEL_RUN = MODEL_LAYOUT="FLOW_BUILD=$(HANDOFF_BUILD) $(LAYOUT)" MODEL_VIEW=$(VIEW) tclsh scripts/model_check.tcl $(HANDOFF)

# The views are checked at both speed grades.
model-check: handoff
	$(MODEL_RUN) $(HANDOFF)/$(VIEW).slow.lib $(HANDOFF)/$(VIEW).fast.lib $(MODEL_CHECK)
	MODEL_MODE=func_1066 $(MODEL_RUN) $(HANDOFF)/$(VIEW).slow.lib $(HANDOFF)/$(VIEW).fast.lib $(MODEL_CHECK)_1066

# The check must find one setup arc of the slow model moved by 25 ps,
# and a slow model whose cell has the other design's name.
OTHER_VIEW := $(if $(VARIANT),$(DESIGN),$(DESIGN)_log6)

model-check-fails: handoff
	@mkdir -p $(MODEL_CHECK)/cases
	tclsh tests/cases/shift_liberty_arc.tcl $(HANDOFF)/$(VIEW).slow.lib s_axi_wvalid clk_core setup_rising 25 \
	    $(MODEL_CHECK)/cases/shifted_arc.slow.lib
	$(call expect_failure,model_check,$(MODEL_CHECK)/cases/shifted_arc.log,^s_axi_wvalid +CLK_CORE +setup +slow .* MISS,\
	    $(MODEL_RUN) $(MODEL_CHECK)/cases/shifted_arc.slow.lib $(HANDOFF)/$(VIEW).fast.lib $(MODEL_CHECK)/cases)
	sed 's/^  cell ("$(VIEW)") {$$/  cell ("$(OTHER_VIEW)") {/' $(HANDOFF)/$(VIEW).slow.lib > $(MODEL_CHECK)/cases/other_cell.slow.lib
	$(call expect_failure,model_check,$(MODEL_CHECK)/cases/other_cell.log,^name .*other_cell.slow.lib: no cell \("$(VIEW)"\),\
	    $(MODEL_RUN) $(MODEL_CHECK)/cases/other_cell.slow.lib $(HANDOFF)/$(VIEW).fast.lib $(MODEL_CHECK)/cases)

# --------------------------------------------------------------
# Integration notes
# --------------------------------------------------------------

# Rewrites the generated tables of each design's integration notes from
# the views, the model check and the sign-off. The eight-bank block's
# notes take the last sign-off report under build/. The derivative's
# datasheet takes both grades of the sign-off in INTEGRATION_SIGNOFF and
# its 1,200 MHz twin.
INTEGRATION_DOC      := doc/integration$(VARIANT).rst
INTEGRATION_SIGNOFF  ?= $(if $(VARIANT),$(SIGNOFF))
INTEGRATION_ENV      := HANDOFF_VIEW=$(VIEW) HANDOFF_DEF=$(HANDOFF_FINAL)/$(DESIGN).def \
                        HANDOFF_CHAINS=$(HANDOFF_BUILD)/clock/reports/scan_chains.txt \
                        $(if $(INTEGRATION_SIGNOFF),INTEGRATION_SIGNOFF=$(INTEGRATION_SIGNOFF))

integration-tables: handoff
	$(INTEGRATION_ENV) tclsh scripts/integration_tables.tcl $(HANDOFF) $(MODEL_CHECK)/model_check.txt $(INTEGRATION_DOC)
