# ==============================================================
# rtl_release.mk
# RTL of the eight-bank block against release 3.0
# ==============================================================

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
