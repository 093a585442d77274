# ----------------------------------------------------------------
# gated.mk  Release 2.0 sources, layout and sign-off
# ----------------------------------------------------------------

GATED         := build/gated
GATED_SRC     := $(GATED)/src
GATED_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch $(wildcard gated/rtl.patch)

.PHONY: gated-source

# ----------------------------------------------------------------
# Sources
# ----------------------------------------------------------------
# Release 1.0's rtl/ and tb/ with the patches of 1.1, 1.2 and 2.0, in
# a copy. The release 1.2 sources, the reference of the proofs, are
# those of the 1.2 ECO (build/eco2/src).
GATED_INPUTS := $(sort $(wildcard rtl/*/*.sv tb/*)) $(GATED_PATCHES)
$(GATED_SRC)/source.md5: $(GATED_INPUTS) FORCE
	$(stamp)
$(GATED_SRC)/ready: $(GATED_SRC)/source.md5
	rm -rf $(GATED_SRC)/rtl $(GATED_SRC)/tb $@
	cp -r rtl tb $(GATED_SRC)/
	for patch in $(GATED_PATCHES); do \
		patch -s -p1 -d $(GATED_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
gated-source: $(GATED_SRC)/ready

# A bench or document change alone leaves the netlists as they are
$(GATED_SRC)/rtl.md5: $(GATED_SRC)/ready FORCE
	@md5sum $(GATED_SRC)/rtl/*/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
