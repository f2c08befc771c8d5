# ==============================================================
# release.mk
# Rebuild of release 4.0 and its checksums
# ==============================================================

# --------------------------------------------------------------
# Release 4.0
# --------------------------------------------------------------

# Release 4.0 (run 38) is the eight-bank block of release 3.0 and the
# six-bank derivative. Its commit builds both designs with its own
# scripts, one after the other, and both final DEFs must keep their
# checksums: the eight-bank block that of release 3.0, the derivative
# that of run 38. Each is the start of the [frozen] slot of its design
# in release 5.0 at both grades.
RELEASE_4_0_COMMIT := bc1989de2f1164f4c88c6fa3d2b18b66170b5ec2
RELEASE_4_0        := build/release/4.0
RELEASE_4_0_DEF    := $(RELEASE_4_0)/build/flow/final/$(DESIGN).def
RELEASE_4_0_DEF6   := $(RELEASE_4_0)/build/flow_log6/final/$(DESIGN).def
RELEASE_4_SUMS     := release/4.0.md5

.PHONY: release-4.0 release-4.0-source release-4.0-fails

release-4.0-source: $(RELEASE_4_0)/source.commit
$(RELEASE_4_0)/source.commit: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE_4_0_COMMIT)" ]; then \
	    echo "taking release 4.0 from commit $(RELEASE_4_0_COMMIT)"; \
	    git cat-file -e $(RELEASE_4_0_COMMIT)^{commit} && \
	    rm -rf $(RELEASE_4_0) && mkdir -p $(RELEASE_4_0) && \
	    git archive $(RELEASE_4_0_COMMIT) | tar -x -C $(RELEASE_4_0) && \
	    echo $(RELEASE_4_0_COMMIT) > $@; \
	fi

$(RELEASE_4_0_DEF): $(RELEASE_4_0)/source.commit
	$(MAKE) -C $(RELEASE_4_0) CONFIG=anchovy_wlb final > $(RELEASE_4_0)/rebuild.log 2>&1 || \
	    (tail -20 $(RELEASE_4_0)/rebuild.log; false)

$(RELEASE_4_0_DEF6): $(RELEASE_4_0)/source.commit
	$(MAKE) -C $(RELEASE_4_0) CONFIG=anchovy_wlb_log6 final > $(RELEASE_4_0)/rebuild_log6.log 2>&1 || \
	    (tail -20 $(RELEASE_4_0)/rebuild_log6.log; false)

# Both final DEFs of the rebuild against the checksums of release 4.0
release-4.0: $(RELEASE_4_0_DEF) $(RELEASE_4_0_DEF6)
	md5sum -c $(RELEASE_4_SUMS)

release-4.0-fails:
	@mkdir -p build/checks/cases
	printf 'VERSION 5.8 ;\nDESIGN anchovy_wlb ;\nEND DESIGN\n' > build/checks/cases/changed_4_0.def
	@if sed "s:  .*:  build/checks/cases/changed_4_0.def:" $(RELEASE_4_SUMS) | md5sum -c - --quiet 2>/dev/null; then \
	    echo "the release 4.0 check passed a changed layout"; false; \
	else \
	    echo "the release 4.0 check rejects a changed layout"; \
	fi
