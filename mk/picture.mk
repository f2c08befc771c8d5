# ==============================================================
# picture.mk
# Plan picture of a layout for the README
# ==============================================================

.PHONY: picture-plan picture-plan-fails

PICTURE_DIR := build/picture
PICTURE_RUN := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture_plan.tcl

# Without PICTURE_DEF or PICTURE_DB the picture shows the design's final
# layout. A DEF or database given by name needs PICTURE_PNG as well.
ifneq ($(PICTURE_DB),)
PICTURE_INPUT := $(PICTURE_DIR)/$(basename $(notdir $(PICTURE_PNG))).def
PICTURE_NEEDS :=
else ifneq ($(PICTURE_DEF),)
PICTURE_INPUT := $(PICTURE_DEF)
PICTURE_NEEDS :=
else
PICTURE_INPUT := $(FINAL)/$(DESIGN).def
PICTURE_NEEDS := $(FINAL_GDS)
PICTURE_PNG   := $(FINAL)/$(DESIGN)_plan.png
endif
PICTURE_LOG = $(basename $(PICTURE_PNG)).log

# --------------------------------------------------------------
# Picture
# --------------------------------------------------------------

# The picture tool reads no database of the layout tool's newer schema,
# so a database is first written out as a DEF by the layout tool.
picture-plan: $(PICTURE_NEEDS)
	@test -n "$(PICTURE_PNG)" || { echo "FAIL picture: PICTURE_PNG names no file"; false; }
	@mkdir -p $(PICTURE_DIR) $(dir $(PICTURE_PNG))
ifneq ($(PICTURE_DB),)
	@test -f $(PICTURE_DB) || { echo "FAIL picture: $(PICTURE_DB) is missing"; false; }
	printf 'read_db %s\nwrite_def %s\n' $(PICTURE_DB) $(PICTURE_INPUT) > $(PICTURE_INPUT:.def=_def.tcl)
	$(LAYOUT) $(PICTURE_INPUT:.def=_def.tcl) > $(PICTURE_INPUT:.def=_def.log) 2>&1 \
	    || { tail -20 $(PICTURE_INPUT:.def=_def.log); false; }
endif
	PICTURE_DEF=$(PICTURE_INPUT) PICTURE_PNG=$(PICTURE_PNG) $(PICTURE_RUN) > $(PICTURE_LOG) 2>&1 \
	    || { tail -20 $(PICTURE_LOG); false; }
	@grep '^picture:' $(PICTURE_LOG)
	@ls -l $(PICTURE_PNG)

# The picture must refuse a layout that is missing.
picture-plan-fails:
	@mkdir -p $(PICTURE_DIR)
	@if PICTURE_DEF=$(PICTURE_DIR)/missing.def PICTURE_PNG=$(PICTURE_DIR)/missing.png $(PICTURE_RUN) \
	        > $(PICTURE_DIR)/missing.log 2>&1; then \
	    echo "picture drawn without a layout"; false; \
	elif grep -q "missing.def is missing" $(PICTURE_DIR)/missing.log; then \
	    echo "picture refuses a missing layout"; \
	else \
	    tail -5 $(PICTURE_DIR)/missing.log; false; \
	fi
