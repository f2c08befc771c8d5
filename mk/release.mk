# ==============================================================
# release.mk
# Rebuilds of releases 1.1 and 2.1 and their checksums
# ==============================================================

# Release 1.1 (run 19) is release 1.0's routed database with the APB
# start ECO. Its RTL, bench, constraints and scripts are taken from the
# repository's history into the build folder, and its own make targets
# build release 1.0 to GDS and then the ECO, without their sign-off.
# The final DEFs of both must keep the checksums of runs 16 and 19, and
# the ECO's DEF is the start of the [frozen] slot of the 1,200 MHz grade.
RELEASE_1_1_COMMIT := fabda3391a75a833284a2845fbdede3ba67bc06b
RELEASE_1_1        := build/release/1.1
RELEASE_1_1_DEF    := $(RELEASE_1_1)/build/eco/final/$(DESIGN).def
RELEASE_SUMS       := release/1.1.md5

.PHONY: release-1.1 release-1.1-source release-defs release-defs-fails \
        release-2.1 release-2.1-source release-2.1-fails

# The copy is taken again only when the commit differs from the one in
# its stamp. git archive gives the files the commit's date, so dates
# cannot tell a stale copy.
release-1.1-source: $(RELEASE_1_1)/source.commit
$(RELEASE_1_1)/source.commit: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE_1_1_COMMIT)" ]; then \
	    echo "taking release 1.1 from commit $(RELEASE_1_1_COMMIT)"; \
	    rm -rf $(RELEASE_1_1) && mkdir -p $(RELEASE_1_1) && \
	    git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1) && \
	    echo $(RELEASE_1_1_COMMIT) > $@; \
	fi

release-1.1: $(RELEASE_1_1_DEF)
$(RELEASE_1_1_DEF): $(RELEASE_1_1)/source.commit
	$(MAKE) -C $(RELEASE_1_1) final eco-layout > $(RELEASE_1_1)/rebuild.log 2>&1 || \
	    (tail -20 $(RELEASE_1_1)/rebuild.log; false)

# Both final DEFs of the rebuild against the checksums of release 1.1
release-defs: $(RELEASE_1_1_DEF)
	md5sum -c $(RELEASE_SUMS)

# The check must refuse a changed layout.
release-defs-fails:
	@mkdir -p build/checks/cases
	printf 'VERSION 5.8 ;\nDESIGN anchovy_wlb ;\nEND DESIGN\n' > build/checks/cases/changed.def
	@if sed "s:  .*:  build/checks/cases/changed.def:" $(RELEASE_SUMS) | md5sum -c - --quiet 2>/dev/null; then \
	    echo "the release check passed a changed layout"; false; \
	else \
	    echo "the release check rejects a changed layout"; \
	fi

# --------------------------------------------------------------
# Release 2.1
# --------------------------------------------------------------

# Release 2.1 (run 28) is release 2.0's base layer with the metal-only
# reload change. Its commit rebuilds release 2.0 with its own scripts
# and then the change, and both final DEFs must keep their checksums.
# Release 2.1's final DEF is the start of the [frozen] slot of release
# 3.0 at both grades.
RELEASE_2_1_COMMIT := 2a9368d069f7f7c097dca7df2bd62caf0cbbc462
RELEASE_2_1        := build/release/2.1
RELEASE_2_1_DEF    := $(RELEASE_2_1)/build/eco21/final/$(DESIGN).def
RELEASE_2_SUMS     := release/2.0.md5 release/2.1.md5

release-2.1-source: $(RELEASE_2_1)/source.commit
$(RELEASE_2_1)/source.commit: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE_2_1_COMMIT)" ]; then \
	    echo "taking release 2.1 from commit $(RELEASE_2_1_COMMIT)"; \
	    rm -rf $(RELEASE_2_1) && mkdir -p $(RELEASE_2_1) && \
	    git archive $(RELEASE_2_1_COMMIT) | tar -x -C $(RELEASE_2_1) && \
	    echo $(RELEASE_2_1_COMMIT) > $@; \
	fi

$(RELEASE_2_1_DEF): $(RELEASE_2_1)/source.commit
	$(MAKE) -C $(RELEASE_2_1) $(FINAL_GDS) eco21-layout > $(RELEASE_2_1)/rebuild.log 2>&1 || \
	    (tail -20 $(RELEASE_2_1)/rebuild.log; false)

# Both final DEFs of the rebuild against the checksums of releases 2.0
# and 2.1
release-2.1: $(RELEASE_2_1_DEF)
	cat $(RELEASE_2_SUMS) | md5sum -c

release-2.1-fails:
	@mkdir -p build/checks/cases
	printf 'VERSION 5.8 ;\nDESIGN anchovy_wlb ;\nEND DESIGN\n' > build/checks/cases/changed_2_1.def
	@if cat $(RELEASE_2_SUMS) | sed "s:  .*:  build/checks/cases/changed_2_1.def:" | md5sum -c - --quiet 2>/dev/null; then \
	    echo "the release 2.1 check passed a changed layout"; false; \
	else \
	    echo "the release 2.1 check rejects a changed layout"; \
	fi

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
