# ==============================================================
# earlier_releases.mk
# Rebuilds of releases 1.1 and 2.1, RTL against 3.0
# ==============================================================

# These targets stand outside the build and CI. The layouts of the
# current RTL start from synthesis and need neither the ECO of release
# 1.1 nor the metal-only change of release 2.1, and the RTL no longer
# equals that of release 3.0. They run at commit d6529b8, whose
# Makefile still includes them (make release-defs, make release-2.1,
# make equivalence-rtl in a checkout of that commit).

.PHONY: release-1.1 release-1.1-source release-defs release-defs-fails \
        release-2.1 release-2.1-source release-2.1-fails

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
# RTL against release 3.0
# --------------------------------------------------------------

# The top takes LOG_BANKS from a define, so one RTL builds both designs.
# At eight banks it must stay equivalent to release 3.0, whose RTL is
# that of commit e833f9c. The equivalence checker proves it both ways,
# each RTL once as the reference and once through synthesis, with the
# define left at its default and with it set to 8. Every output and
# every macro pin is compared, and no input is held. A proof that finds
# no answer, or an input that is missing, fails the target.
RELEASE_3_0_COMMIT := e833f9cff9db9cf95cda306f8cb2e0e6667d8aa4
RELEASE_3_0        := build/release/3.0
RTL_PROOFS         := build/equivalence_rtl

.PHONY: release-3.0-rtl equivalence-rtl equivalence-rtl-fails

# Only the RTL is taken, and again only when the commit differs from
# the one in the stamp.
release-3.0-rtl: $(RELEASE_3_0)/source.commit
$(RELEASE_3_0)/source.commit: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE_3_0_COMMIT)" ]; then \
	    echo "taking the RTL of release 3.0 from commit $(RELEASE_3_0_COMMIT)"; \
	    git cat-file -e $(RELEASE_3_0_COMMIT)^{commit} && \
	    rm -rf $(RELEASE_3_0) && mkdir -p $(RELEASE_3_0) && \
	    git archive $(RELEASE_3_0_COMMIT) rtl/ | tar -x -C $(RELEASE_3_0) && \
	    echo $(RELEASE_3_0_COMMIT) > $@; \
	fi

equivalence-rtl: $(RELEASE_3_0)/source.commit
	$(RTL_EQUIVALENCE) $(RELEASE_3_0) . $(RTL_PROOFS)/default
	$(RTL_EQUIVALENCE) $(RELEASE_3_0) . $(RTL_PROOFS)/define LOG_BANKS=8

# The check must refuse a copy of the RTL whose HWCFG gives 63 hold
# entries in place of 64. It passes only on a difference, not on a run
# that ends without an answer.
RTL_CHANGED := $(RTL_PROOFS)/changed

equivalence-rtl-fails: $(RELEASE_3_0)/source.commit
	@rm -rf $(RTL_CHANGED) && mkdir -p $(RTL_CHANGED)
	@cp -r rtl $(RTL_CHANGED)/rtl
	@sed -i "s/8'd32, 8'd64, 4'd0/8'd32, 8'd63, 4'd0/" $(RTL_CHANGED)/rtl/apb_regs.sv
	@grep -q "8'd63" $(RTL_CHANGED)/rtl/apb_regs.sv || { echo "the HWCFG value of apb_regs.sv was not found"; false; }
	@$(RTL_EQUIVALENCE) $(RELEASE_3_0) $(RTL_CHANGED) $(RTL_CHANGED)/proof > $(RTL_CHANGED)/proof.log 2>&1; \
	status=$$?; \
	cat $(RTL_CHANGED)/proof.log; \
	if [ $$status -eq 0 ]; then \
	    echo "the equivalence checker passed a changed HWCFG"; false; \
	elif [ $$status -eq 1 ]; then \
	    echo "the equivalence checker rejects a changed HWCFG"; \
	else \
	    echo "the equivalence checker gave no answer on a changed HWCFG"; false; \
	fi
