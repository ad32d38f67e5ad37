# Tape-out database of each revision

# A metal revision starts from the delivered level as it was taped out:
# the final DEF and netlist of the leakage-recovery ECO for revision A0, and
# of the metal patch on it, puttyroot_a1, for revision A1, and of the metal
# patch on that, puttyroot_a2, for revision A2. The statement of
# work keeps routed databases and netlists out of the repository, so the
# repository keeps their checksums in tapeout/REVISION.sha256, with the
# commit and sign-off run that wrote them, and make writes the files
# themselves from a build of that commit. The flow repeats exactly at its
# pinned thread count, so tapeout-check proves that a build gives the
# taped-out files. TAPEOUT_REVISION chooses the revision, A0 by default
# (make tapeout-check TAPEOUT_REVISION=A1).
TAPEOUT_REVISION ?= A0
tapeout_level_A0 := $(TOP)_eco
tapeout_level_A1 := $(TOP)_a1
tapeout_level_A2 := $(TOP)_a2
tapeout_source_A0 := $(ECO_LAYOUT_DIR)
tapeout_source_A1 := $(or $(A1_LAYOUT_DIR),$(or $(A1_DIR),build/$(TOP)_a1)/layout)
tapeout_source_A2 := $(or $(A2_LAYOUT_DIR),$(or $(A2_DIR),build/$(TOP)_a2)/layout)
TAPEOUT_LEVEL := $(tapeout_level_$(TAPEOUT_REVISION))
TAPEOUT_SOURCE := $(tapeout_source_$(TAPEOUT_REVISION))
$(if $(TAPEOUT_LEVEL),,$(error tapeout: no revision $(TAPEOUT_REVISION), only A0, A1 and A2))
TAPEOUT_DIR := build/tapeout/$(TAPEOUT_REVISION)
TAPEOUT_MANIFEST := tapeout/$(TAPEOUT_REVISION).sha256
TAPEOUT_FILES := $(TAPEOUT_DIR)/$(TAPEOUT_LEVEL).def.gz $(TAPEOUT_DIR)/$(TAPEOUT_LEVEL).v.gz

.PHONY: tapeout tapeout-check tapeout-manifest

tapeout: $(TAPEOUT_FILES)
	@echo "tapeout: revision $(TAPEOUT_REVISION) in $(TAPEOUT_DIR)"

# Compress without a name or date, so that equal files give equal archives
$(TAPEOUT_DIR)/$(TAPEOUT_LEVEL).def.gz: $(TAPEOUT_SOURCE)/final.def
	@mkdir -p $(@D)
	gzip -n -9 -c $< > $@

$(TAPEOUT_DIR)/$(TAPEOUT_LEVEL).v.gz: $(TAPEOUT_SOURCE)/final.v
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
	@test -n "$(TAPEOUT_RUN)" || { echo "tapeout: give TAPEOUT_RUN, the sign-off run of $(TAPEOUT_LEVEL)"; exit 1; }
	@mkdir -p $(dir $(TAPEOUT_MANIFEST))
	{ echo "# Revision $(TAPEOUT_REVISION) of $(TAPEOUT_LEVEL), written by make tapeout-manifest"; \
	  echo "# from a build of commit $$(git rev-parse --short HEAD), sign-off run $(TAPEOUT_RUN)"; \
	  cd $(TAPEOUT_DIR) && sha256sum $(notdir $(TAPEOUT_FILES)); } > $(TAPEOUT_MANIFEST)
	cat $(TAPEOUT_MANIFEST)
