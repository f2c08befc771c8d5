# ==============================================================
# counts.mk
# Cell counts, hold limits and area by stage
# ==============================================================

# The reports go to a folder of this checkout, so that the counts of a
# release database can be taken with FLOW pointing at it (read only).
COUNTS_DIR  := build/counts$(VARIANT)
AREA_STAGES ?= $(COUNTS_DIR)/area_stages.txt

ifeq ($(VARIANT),)
HOLD_LIMIT     ?= 1302
HELD_PIN_LIMIT ?= 30
else ifeq ($(VARIANT),_log6)
HOLD_LIMIT     ?= 1253
HELD_PIN_LIMIT ?= 30
endif

.PHONY: cell-counts cell-counts-fails area-stages hold-view-diff-fails

# --------------------------------------------------------------
# Counts
# --------------------------------------------------------------

cell-counts:
	@mkdir -p $(COUNTS_DIR)
	@if [ -z "$(HOLD_LIMIT)" ] || [ -z "$(HELD_PIN_LIMIT)" ]; then \
	    echo "FAIL cell counts: no hold limits for CONFIG $(CONFIG)"; exit 2; fi
	@python3 scripts/cell_counts.py --limit-hold $(HOLD_LIMIT) --limit-held-pins $(HELD_PIN_LIMIT) \
	    --table $(COUNTS_DIR)/cell_classes.rst $(FINAL)/$(DESIGN).def > $(COUNTS_DIR)/cell_counts.txt; \
	status=$$?; cat $(COUNTS_DIR)/cell_counts.txt; exit $$status

area-stages:
	@mkdir -p $(dir $(AREA_STAGES))
	python3 scripts/cell_counts.py --stages $(FLOW) --design $(DESIGN) --table $(AREA_STAGES)

# --------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------

# $(call expect_counts,CASE,LOG,STATUS,FINDING,LINES,COMMAND) passes only
# when the script ends with STATUS and LINES lines of its output match
# FINDING. Exit status 2 means that the input could not be read.
define expect_counts
	@mkdir -p $(dir $(2))
	@$(6) > $(2) 2>&1; status=$$?; \
	if [ $$status -ne $(3) ]; then \
	    tail -20 $(2); echo "$(1) ended with status $$status, not $(3)"; false; \
	elif [ $$(grep -Ec '$(strip $(4))' $(2)) -ne $(5) ]; then \
	    tail -20 $(2); echo "$(1) failed without reporting the planted fault"; false; \
	else \
	    grep -E '^FAIL ' $(2); echo "$(1) is rejected with status $(3)"; \
	fi
endef

cell-counts-fails:
	$(call expect_counts,held_macro_pin,$(COUNTS_DIR)/cases/held_macro_pin.log,1,\
	    ^FAIL (hold cells: 3 over 2|held macro pins: 1 over 0)$$,2,\
	    python3 scripts/cell_counts.py --limit-hold 2 --limit-held-pins 0 tests/cases/held_macro_pin.def)
	$(call expect_counts,no_nets,$(COUNTS_DIR)/cases/no_nets.log,2,\
	    ^FAIL cell counts: .*has no NETS section,1,\
	    python3 scripts/cell_counts.py tests/cases/no_nets.def)

# The comparison of hold views must refuse an endpoint that the sign-off
# did not time.
hold-view-diff-fails:
	@mkdir -p $(COUNTS_DIR)
	@if python3 scripts/hold_view_diff.py tests/cases/hold_views.tsv tests/cases/hold_facts.tsv \
	        > $(COUNTS_DIR)/hold_view_diff.log 2>&1; then \
	    cat $(COUNTS_DIR)/hold_view_diff.log; echo "the view comparison passed an endpoint without a sign-off slack"; false; \
	elif grep -q "did not time u_missing.reg/D" $(COUNTS_DIR)/hold_view_diff.log; then \
	    cat $(COUNTS_DIR)/hold_view_diff.log; echo "the view comparison rejects an endpoint without a sign-off slack"; \
	else \
	    cat $(COUNTS_DIR)/hold_view_diff.log; false; \
	fi
