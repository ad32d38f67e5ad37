# Revision A2

# Revision A2 changes the function in metal only, on the database of
# revision A1. Its sources are the A1 copies with the patches of eco/a2 on
# top: each file that a patch of eco/a1 or eco/a2 touches is copied from
# rtl/, tb/ or model/, and the A1 patches and then the A2 patches are applied
# to the copies.
A2_DIR := build/$(TOP)_a2
A2_SRC_DIR := $(A2_DIR)/src
A2_DESIGN := $(A2_DIR)/design.json
A2_SYNTH_DIR := $(A2_DIR)/synth
A2_LAYOUT_DIR := $(A2_DIR)/layout
A2_OWN_PATCHES := $(sort $(wildcard eco/a2/*.patch))
A2_PATCHES := $(A1_PATCHES) $(A2_OWN_PATCHES)
A2_OWN_SPARES := eco/a2/spares.tsv
A2_SPARES := $(A2_DIR)/spares.tsv

A2_PATCHED := $(sort $(foreach patch,$(A2_PATCHES),$(call a1_patch_files,$(patch))))
A2_SOURCES := $(addprefix $(A2_SRC_DIR)/,$(A2_PATCHED))
a2_file = $(if $(filter $(1),$(A2_PATCHED)),$(A2_SRC_DIR)/$(1),$(1))
A2_RTL_FILES := $(foreach file,$(RTL_FILES),$(call a2_file,$(file)))

# Stamp the A2 inputs
A2_STAMPED := $(sort $(A2_OWN_PATCHES) $(A2_PATCHED) $(wildcard $(A2_OWN_SPARES)))
a2_stamp_changes := $(if $(A2_STAMPED),$(shell scripts/content_stamps.sh $(STAMP_DIR) $(A2_STAMPED)))
$(if $(a2_stamp_changes),$(info $(a2_stamp_changes)))

A2_PATCHED_LIST := $(A2_DIR)/patched_files.txt
a2_list_change := $(shell mkdir -p $(A2_DIR) && echo "$(A2_PATCHED)" | cmp -s - $(A2_PATCHED_LIST) \
  || { echo "$(A2_PATCHED)" > $(A2_PATCHED_LIST) && echo "a2: the patched files are now $(A2_PATCHED)"; })
$(if $(a2_list_change),$(info $(a2_list_change)))

.PHONY: a2 a2-src a2-synth a2-patch a2-equivalence a2-rtl-bench ci-a2

a2: a2-src a2-synth a2-patch

# Patched copies
a2-src: $(A2_SOURCES) $(A2_DESIGN)

# The copies are patched in a folder of their own, and a copy replaces the
# one in the source folder only where its content changed, so that a change
# of the bench's patch leaves the RTL copies, and the synthesis and layouts
# behind them, as they are.
A2_PATCH_DIR := $(A2_DIR)/src_patched

A2_SRC_STAMP := $(A2_DIR)/src.stamp

$(A2_SOURCES): $(A2_SRC_STAMP) ;

$(A2_SRC_STAMP): $(call stamps,$(A2_PATCHES) $(A2_PATCHED)) $(A2_PATCHED_LIST)
	@rm -rf $(A2_PATCH_DIR)
	@for file in $(A2_PATCHED); do \
	  mkdir -p $(A2_PATCH_DIR)/$$(dirname $$file) && cp $$file $(A2_PATCH_DIR)/$$file || exit 1; \
	done
	@for patch in $(A2_PATCHES); do \
	  echo "a2: applying $$patch"; \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(A2_PATCH_DIR) < $$patch || exit 1; \
	done
	@for file in $(A2_PATCHED); do \
	  if ! cmp -s $(A2_PATCH_DIR)/$$file $(A2_SRC_DIR)/$$file; then \
	    mkdir -p $(A2_SRC_DIR)/$$(dirname $$file) && cp $(A2_PATCH_DIR)/$$file $(A2_SRC_DIR)/$$file || exit 1; \
	    echo "a2: $(A2_SRC_DIR)/$$file written"; \
	  fi; \
	done
	@touch $@

# Design of revision A2
# The bench keeps A0's twelve runs, the most that sign-off takes, and A2's
# tests run within them.
A2_DESIGN_SCRIPT := import json, sys; \
  folder, patched = sys.argv[1], set(sys.argv[3:]); \
  moved = lambda path: f"{folder}/{path}" if path in patched else path; \
  design = json.load(open("design.json")); \
  design["files"] = [moved(path) for path in design["files"]]; \
  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
  design["model"] = moved(design["model"]); \
  json.dump(design, open(sys.argv[2], "w"), indent=2); \
  print("a2: wrote", sys.argv[2], "with", len(patched), "patched files")

$(A2_DESIGN): $(A2_SOURCES) $(A2_PATCHED_LIST) $(call stamps,design.json)
	python3 -c '$(A2_DESIGN_SCRIPT)' $(A2_SRC_DIR) $@ $(A2_PATCHED)

# Table of every used spare
# A2 keeps A1's spares in use and adds its own.
$(A2_SPARES): $(call stamps,$(A1_SPARES) $(wildcard $(A2_OWN_SPARES)))
	@mkdir -p $(@D)
	{ cat $(A1_SPARES); if [ -f $(A2_OWN_SPARES) ]; then grep -v '^#' $(A2_OWN_SPARES); fi; } > $@

# Synthesis of revision A2
A2_SYNTH_WRITTEN_DIR := $(A2_DIR)/synth_written

a2-synth: $(A2_SYNTH_DIR)/synth.v

$(A2_SYNTH_WRITTEN_DIR)/synth.v: $(filter $(A2_SRC_DIR)/%,$(A2_RTL_FILES)) \
    $(call stamps,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl)
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES="$(A2_RTL_FILES)" $(SYNTH) 2>&1 | tee $(@D)/synth.log

$(A2_SYNTH_DIR)/synth.v: $(A2_SYNTH_WRITTEN_DIR)/synth.v $(A2_SPARES) $(call stamps,tools/name_spare_registers.py)
	rm -rf $(@D) && mkdir -p $(@D)
	$(SPARE_NAMES) --table $(A2_SPARES) --netlist $< --out $@ \
	  --stages $(A2_SYNTH_WRITTEN_DIR)/stages $(@D)/stages 2>&1 | tee $(@D)/spare_names.log

# Patched netlist against the A2 RTL
a2-equivalence: $(A2_SYNTH_DIR)/synth.v $(A2_LAYOUT_DIR)/final.v
	SYNTH_DIR=$(A2_SYNTH_DIR) RTL_FILES="$(A2_RTL_FILES)" $(LEC) $(A2_LAYOUT_DIR)/final.v $(A2_DIR)/equivalence

# Metal patch on the A1 database
# The build's A1 files are compared with the kept checksums first. A2
# threads no flop into the scan chains, so A1's record of chain changes
# stands for A2 too.
a2-patch: $(A2_LAYOUT_DIR)/final.gds

$(A2_LAYOUT_DIR)/final.odb $(A2_LAYOUT_DIR)/final.def $(A2_LAYOUT_DIR)/final.v &: $(A1_LAYOUT_DIR)/final.odb \
    $(A2_SPARES) $(call stamps,$(FLOW_COMMON) flow/a2_patch.tcl $(wildcard $(A2_OWN_SPARES)))
	$(MAKE) --no-print-directory tapeout-check TAPEOUT_REVISION=A1
	@mkdir -p $(A2_LAYOUT_DIR)
	cp $(A1_LAYOUT_DIR)/scan_changes.txt $(A2_LAYOUT_DIR)/scan_changes.txt
	PATCH_START=$(A1_LAYOUT_DIR)/final.odb PATCH_DIR=$(A2_LAYOUT_DIR) PATCH_SPARES=$(A2_OWN_SPARES) \
	  $(PNR) flow/a2_patch.tcl 2>&1 | tee $(A2_LAYOUT_DIR)/patch.log

$(A2_LAYOUT_DIR)/final.gds: $(A2_LAYOUT_DIR)/final.def $(call stamps,scripts/stream_gds.py)
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --out $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --tech-lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# RTL benches of revision A2
A2_RTL_BENCH_DIR := $(A2_DIR)/rtl_bench
A2_RTL_BENCH_SOURCES := -v $(CLOCK_GATE_MODEL) -v $(TIE_CELL_MODEL) $(A2_RTL_FILES) $(MACRO_MODELS) \
  $(call a2_file,model/puttyroot_model_pkg.sv) $(call a2_file,tb/puttyroot_tb.sv)

a2-rtl-bench: a2-src
	@failed=0; \
	for bench in $(RTL_BENCHES); do \
	  source=tb/$${bench}_tb.sv; \
	  if [ -f $(A2_SRC_DIR)/$$source ]; then source=$(A2_SRC_DIR)/$$source; fi; \
	  echo "a2-rtl-bench: $$bench with $$source"; \
	  $(RTL_BENCH) $(A2_RTL_BENCH_DIR)/$$bench $${bench}_tb tb/$${bench}_runs.txt $(A2_RTL_BENCH_SOURCES) $$source \
	    || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "a2-rtl-bench: FAIL in $$failed of $(words $(RTL_BENCHES)) benches"; exit 1; fi; \
	echo "a2-rtl-bench: every bench passed"

# Continuous integration of revision A2
# As for A1, the early check reads the A2 synthesis netlist. The grade's CI
# runs A2's bench, at the grade's period, so A2's runs the design check alone:
# two builds of that bench took CI to 21 minutes beside a sign-off run.
ci-a2: a2-src a2-synth
	signoff run signoff/$(TOP)_a2.toml --only lock,design --out $(A2_DIR)/ci-bench
	signoff run signoff/$(TOP)_a2.toml --early $(A2_SYNTH_DIR)/synth.v

include scripts/a2_checks.mk
