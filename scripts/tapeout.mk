# Tape-out database of revision A0

# A metal revision starts from the delivered level as it was taped out:
# the final DEF and netlist of the leakage-recovery ECO. The statement of
# work keeps routed databases and netlists out of the repository, so the
# repository keeps their checksums in tapeout/A0.sha256, with the commit and
# sign-off run that wrote them, and make writes the files themselves from a
# build of that commit. The flow repeats exactly at its pinned thread count,
# so tapeout-check proves that a build gives the taped-out files.
TAPEOUT_REVISION := A0
TAPEOUT_DIR := build/tapeout/$(TAPEOUT_REVISION)
TAPEOUT_MANIFEST := tapeout/$(TAPEOUT_REVISION).sha256
TAPEOUT_FILES := $(TAPEOUT_DIR)/$(TOP)_eco.def.gz $(TAPEOUT_DIR)/$(TOP)_eco.v.gz

.PHONY: tapeout tapeout-check tapeout-manifest

tapeout: $(TAPEOUT_FILES)
	@echo "tapeout: revision $(TAPEOUT_REVISION) in $(TAPEOUT_DIR)"

# Compress without a name or date, so that equal files give equal archives
$(TAPEOUT_DIR)/$(TOP)_eco.def.gz: $(ECO_LAYOUT_DIR)/final.def
	@mkdir -p $(@D)
	gzip -n -9 -c $< > $@

$(TAPEOUT_DIR)/$(TOP)_eco.v.gz: $(ECO_LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	gzip -n -9 -c $< > $@

# Compare the files of this build with the kept checksums
tapeout-check: $(TAPEOUT_FILES)
	@test -f $(TAPEOUT_MANIFEST) || { echo "tapeout: FAIL, no $(TAPEOUT_MANIFEST)"; exit 1; }
	@cd $(TAPEOUT_DIR) && grep -v '^#' $(CURDIR)/$(TAPEOUT_MANIFEST) | sha256sum --strict -c - \
	  || { echo "tapeout: FAIL, this build differs from revision $(TAPEOUT_REVISION)"; exit 1; }
	@echo "tapeout: PASS, this build gives the files of revision $(TAPEOUT_REVISION)"

# Write the checksums after a recorded sign-off run, naming the run
tapeout-manifest: $(TAPEOUT_FILES)
	@test -n "$(TAPEOUT_RUN)" || { echo "tapeout: give TAPEOUT_RUN, the sign-off run of $(TOP)_eco"; exit 1; }
	@mkdir -p $(dir $(TAPEOUT_MANIFEST))
	{ echo "# Revision $(TAPEOUT_REVISION) of $(TOP)_eco, written by make tapeout-manifest"; \
	  echo "# from a build of commit $$(git rev-parse --short HEAD), sign-off run $(TAPEOUT_RUN)"; \
	  cd $(TAPEOUT_DIR) && sha256sum $(notdir $(TAPEOUT_FILES)); } > $(TAPEOUT_MANIFEST)
	cat $(TAPEOUT_MANIFEST)
