# Revision A1

# Revision A1 changes the function in metal only, on the database of
# revision A0. rtl/, tb/ and model/ stay at A0, so that make still rebuilds
# A0. The A1 changes are patches in eco/a1/, applied to copies of the files
# that they touch, and design.json is written again with those copies in
# place of the originals.
A1_DIR := build/$(TOP)_a1
A1_SRC_DIR := $(A1_DIR)/src
A1_DESIGN := $(A1_DIR)/design.json
A1_SYNTH_DIR := $(A1_DIR)/synth
A1_LAYOUT_DIR := $(A1_DIR)/layout
A1_PATCHES := $(sort $(wildcard eco/a1/*.patch))
A1_SPARES := eco/a1/spares.tsv

# Files that the patches touch, and their patched copies
a1_patch_files = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(1))
A1_PATCHED := $(foreach patch,$(A1_PATCHES),$(call a1_patch_files,$(patch)))
A1_SOURCES := $(addprefix $(A1_SRC_DIR)/,$(A1_PATCHED))
a1_file = $(if $(filter $(1),$(A1_PATCHED)),$(A1_SRC_DIR)/$(1),$(1))
A1_RTL_FILES := $(foreach file,$(RTL_FILES),$(call a1_file,$(file)))
$(if $(filter-out $(words $(A1_PATCHED)),$(words $(sort $(A1_PATCHED)))),\
  $(error a1: two patches in eco/a1 touch the same file))

# Stamp the A1 inputs
# The patches, the originals that they touch and the table of used spares
# join the content stamps of the Makefile, with the renaming script. The
# patch script is stamped there with flow/*.tcl.
A1_STAMPED := $(sort $(A1_PATCHES) $(A1_PATCHED) $(wildcard $(A1_SPARES)) tools/name_spare_registers.py)
a1_stamp_changes := $(if $(A1_STAMPED),$(shell scripts/content_stamps.sh $(STAMP_DIR) $(A1_STAMPED)))
$(if $(a1_stamp_changes),$(info $(a1_stamp_changes)))

# Keep the list of patched files, rewritten only when it changes, so that a
# patch that is added or removed writes the design again
A1_PATCHED_LIST := $(A1_DIR)/patched_files.txt
a1_list_change := $(shell mkdir -p $(A1_DIR) && echo "$(A1_PATCHED)" | cmp -s - $(A1_PATCHED_LIST) \
  || { echo "$(A1_PATCHED)" > $(A1_PATCHED_LIST) && echo "a1: the patched files are now $(A1_PATCHED)"; })
$(if $(a1_list_change),$(info $(a1_list_change)))

.PHONY: a1 a1-src a1-synth a1-patch a1-equivalence

a1: a1-src a1-synth a1-patch

# Patched copies
# Each patch remakes the copies of its own files, so that a change of the
# bench's patch leaves the RTL copies, and the synthesis behind them, as
# they are.
a1-src: $(A1_SOURCES) $(A1_DESIGN)

define a1_copy_rule
$(addprefix $(A1_SRC_DIR)/,$(call a1_patch_files,$(1))) &: $(call stamps,$(1) $(call a1_patch_files,$(1)))
	@for file in $(call a1_patch_files,$(1)); do \
	  mkdir -p $(A1_SRC_DIR)/$$$$(dirname $$$$file) && cp $$$$file $(A1_SRC_DIR)/$$$$file || exit 1; \
	done
	@echo "a1: applying $(1)"
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(A1_SRC_DIR) < $(1)
endef
$(foreach patch,$(A1_PATCHES),$(eval $(call a1_copy_rule,$(patch))))

# Design of revision A1
A1_DESIGN_SCRIPT := import json, sys; \
  folder, patched = sys.argv[1], set(sys.argv[3:]); \
  moved = lambda path: f"{folder}/{path}" if path in patched else path; \
  design = json.load(open("design.json")); \
  design["files"] = [moved(path) for path in design["files"]]; \
  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
  design["model"] = moved(design["model"]); \
  json.dump(design, open(sys.argv[2], "w"), indent=2); \
  print("a1: wrote", sys.argv[2], "with", len(patched), "patched files")

$(A1_DESIGN): $(A1_SOURCES) $(A1_PATCHED_LIST) $(call stamps,design.json)
	python3 -c '$(A1_DESIGN_SCRIPT)' $(A1_SRC_DIR) $@ $(A1_PATCHED)

# Synthesis of revision A1
# The patched RTL goes through the same synthesis script and settings as
# A0's, into a folder of its own. Each register that a used spare flop takes
# over is then named after that spare, as the patched netlist names it, in a
# copy of the netlist and of the stages, whose register record guides the
# equivalence proof.
A1_SYNTH_WRITTEN_DIR := $(A1_DIR)/synth_written

a1-synth: $(A1_SYNTH_DIR)/synth.v

$(A1_SYNTH_WRITTEN_DIR)/synth.v: $(filter $(A1_SRC_DIR)/%,$(A1_RTL_FILES)) \
    $(call stamps,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl)
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES="$(A1_RTL_FILES)" $(SYNTH) 2>&1 | tee $(@D)/synth.log

$(A1_SYNTH_DIR)/synth.v: $(A1_SYNTH_WRITTEN_DIR)/synth.v $(call stamps,$(A1_SPARES) tools/name_spare_registers.py)
	rm -rf $(@D) && mkdir -p $(@D)
	$(SPARE_NAMES) --table $(A1_SPARES) --netlist $< --out $@ \
	  --stages $(A1_SYNTH_WRITTEN_DIR)/stages $(@D)/stages 2>&1 | tee $(@D)/spare_names.log

# Patched netlist against the A1 RTL, as make equivalence proves A0's
a1-equivalence: $(A1_SYNTH_DIR)/synth.v $(A1_LAYOUT_DIR)/final.v
	SYNTH_DIR=$(A1_SYNTH_DIR) RTL_FILES="$(A1_RTL_FILES)" $(LEC) $(A1_LAYOUT_DIR)/final.v $(A1_DIR)/equivalence

# Metal patch on the A0 database
# The patch starts from the tape-out database of A0, so the build's files
# are compared with the kept checksums first.
a1-patch: $(A1_LAYOUT_DIR)/final.gds

$(A1_LAYOUT_DIR)/final.odb $(A1_LAYOUT_DIR)/final.def $(A1_LAYOUT_DIR)/final.v &: $(ECO_LAYOUT_DIR)/final.odb \
    $(call stamps,$(FLOW_COMMON) flow/a1_patch.tcl $(A1_SPARES))
	$(MAKE) --no-print-directory tapeout-check TAPEOUT_REVISION=A0
	@mkdir -p $(A1_LAYOUT_DIR)
	PATCH_START=$(ECO_LAYOUT_DIR)/final.odb PATCH_DIR=$(A1_LAYOUT_DIR) $(PNR) flow/a1_patch.tcl 2>&1 \
	  | tee $(A1_LAYOUT_DIR)/patch.log

$(A1_LAYOUT_DIR)/final.gds: $(A1_LAYOUT_DIR)/final.def $(call stamps,scripts/stream_gds.py)
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --out $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --tech-lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# RTL benches of revision A1
# The benches that read internal signals run on the A1 copies, with the
# patched model and testbench, and a patched copy of a bench where eco/a1
# has one.
A1_RTL_BENCH_DIR := $(A1_DIR)/rtl_bench
A1_RTL_BENCH_SOURCES := -v $(CLOCK_GATE_MODEL) -v $(TIE_CELL_MODEL) $(A1_RTL_FILES) $(MACRO_MODELS) \
  $(call a1_file,model/puttyroot_model_pkg.sv) $(call a1_file,tb/puttyroot_tb.sv)

.PHONY: a1-rtl-bench

a1-rtl-bench: a1-src
	@failed=0; \
	for bench in $(RTL_BENCHES); do \
	  source=tb/$${bench}_tb.sv; \
	  if [ -f $(A1_SRC_DIR)/$$source ]; then source=$(A1_SRC_DIR)/$$source; fi; \
	  echo "a1-rtl-bench: $$bench with $$source"; \
	  $(RTL_BENCH) $(A1_RTL_BENCH_DIR)/$$bench $${bench}_tb tb/$${bench}_runs.txt $(A1_RTL_BENCH_SOURCES) $$source \
	    || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "a1-rtl-bench: FAIL in $$failed of $(words $(RTL_BENCHES)) benches"; exit 1; fi; \
	echo "a1-rtl-bench: every bench passed"

# Continuous integration of revision A1
# CI does not place A1, whose layout is a patch of the closed A0 database, so
# the early check reads the A1 synthesis netlist and judges no taps.
.PHONY: ci-a1

ci-a1: a1-src a1-synth
	signoff run signoff/$(TOP)_a1.toml --only lock,design,bench --out $(A1_DIR)/ci-bench
	signoff run signoff/$(TOP)_a1.toml --early $(A1_SYNTH_DIR)/synth.v

include scripts/a1_checks.mk
