# Speed grade of 1,200 MHz

# The grade is revision A2's function in a layout of its own, built by the
# block's flow and leakage recovery with the grade's constraints and
# settings. It reads the A2 copies of the RTL, bench and model, and writes
# into folders of its own, so A0, A1 and A2 stay as they are. Each grade target
# runs the block's target of the same name again with these variables.
GRADE_DIR := build/$(TOP)_1200
GRADE_ECO_DIR := build/$(TOP)_1200_eco
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_SETTINGS_FILE := flow/grade_1200.tcl
GRADE_ABSTRACT := views/puttyroot.lef
GRADE_FUNC_SDC := constraints/1200/func.sdc
GRADE_SHIFT_SDC := constraints/1200/shift.sdc
GRADE_CLOCK_NS := 0.833
GRADE_BUS_CLOCK_NS := 1.666

GRADE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_DIR) ECO_DIR=$(GRADE_ECO_DIR) \
  VIEWS_DIR=$(GRADE_ECO_DIR)/views FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) \
  RTL_FILES="$(A2_RTL_FILES)" GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) \
  FLOW_COMMON="$(FLOW_COMMON) $(GRADE_SETTINGS_FILE) $(GRADE_ABSTRACT)" \
  RTL_BENCH_DIR=$(GRADE_DIR)/checks/rtl_bench

# Stamp the abstract whose pins the grade copies
grade_stamp_changes := $(shell scripts/content_stamps.sh $(STAMP_DIR) $(GRADE_ABSTRACT))
$(if $(grade_stamp_changes),$(info $(grade_stamp_changes)))

.PHONY: grade grade-design grade-synth grade-eco grade-views grade-views-copy grade-checks grade-eco-checks \
  grade-rtl-bench grade-picture ci-grade

grade: grade-design
	$(GRADE_MAKE) final

grade-synth: a2-src
	$(GRADE_MAKE) synth

grade-eco: grade
	$(GRADE_MAKE) leakage-eco

grade-views: grade-eco
	$(GRADE_MAKE) views

# Keep the grade's abstract and timing models in views/1200/ once its final
# layout stands, as A1's are kept in views/a1/
GRADE_KEPT_VIEWS = $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)

grade-views-copy: grade-views
	@mkdir -p views/1200
	cp $(addprefix $(GRADE_ECO_DIR)/views/,$(GRADE_KEPT_VIEWS)) views/1200/
	@echo "views: $(words $(GRADE_KEPT_VIEWS)) views of the 1,200 MHz grade copied into views/1200"

# Design of the grade
# The A2 design file with the clocks at the grade's periods, so that the
# sign-off bench, its workload and the power checks run at 833 ps, and with
# the grade's constraints for the flow
GRADE_DESIGN_SCRIPT := import json, sys; \
  design = json.load(open(sys.argv[1])); \
  periods = {"clk": float(sys.argv[3]), "axil_clk": float(sys.argv[4])}; \
  design["clocks"] = [dict(clock, period_ns=periods[clock["port"]], target_ns=periods[clock["port"]]) \
    for clock in design["clocks"]]; \
  design["flow"] = dict(design["flow"], sdc=[sys.argv[5]]); \
  json.dump(design, open(sys.argv[2], "w"), indent=2); \
  print("grade: wrote", sys.argv[2], "with clk at", sys.argv[3], "ns")

grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(A2_DESIGN) $(call stamps,$(GRADE_FUNC_SDC))
	@mkdir -p $(@D)
	python3 -c '$(GRADE_DESIGN_SCRIPT)' $< $@ $(GRADE_CLOCK_NS) $(GRADE_BUS_CLOCK_NS) $(GRADE_FUNC_SDC)

# Own checks of both grade levels
# The same checks as A0's, on the grade's folders and constraints. The Vt
# mix is counted on the synthesis, placed and final netlists, and the unit
# maps give the SLVT and RVT shares of each unit, placed and final. Each
# entry of a list is a target with its variables, split into words by the
# shell, so no value in a list may hold a space; the hold report's list of
# logs is passed on a line of its own.
grade-checks: grade
	@failed=0; \
	for args in check-floorplan xcheck xcheck-final scan-shift-final vt-mix vt-mix-final clock-report slack-report \
	    congestion-map unit-map "unit-map MAP_DEF=$(GRADE_DIR)/layout/place.def MAP_DIR=$(GRADE_DIR)/layout/maps_place" \
	    hold-report spare-report grade-paths; do \
	  $(GRADE_MAKE) $$args || { echo "grade-checks: $$args FAIL"; failed=$$((failed + 1)); }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "grade-checks: FAIL in $$failed targets"; exit 1; fi; \
	echo "grade-checks: every check passed"

grade-eco-checks: grade-eco
	@failed=0; \
	for args in "xcheck-final scan-shift-final FINAL_LAYOUT_DIR=$(GRADE_ECO_DIR)/layout" vt-mix-eco \
	    "clock-report CLOCK_REPORT_DB=$(GRADE_ECO_DIR)/layout/final.def CLOCK_REPORT_DIR=$(GRADE_ECO_DIR)/layout" \
	    "spare-report SPARE_REPORT_DB=$(GRADE_ECO_DIR)/layout/final.odb" \
	    "congestion-map unit-map MAP_DEF=$(GRADE_ECO_DIR)/layout/final.def" \
	    "grade-paths GRADE_PATHS_DB=$(GRADE_ECO_DIR)/layout/final.odb" \
	    "slack-report SLACK_REPORT_DB=$(GRADE_ECO_DIR)/layout/final.odb SLACK_REPORT_DIR=$(GRADE_ECO_DIR)/layout"; do \
	  $(GRADE_MAKE) $$args || { echo "grade-eco-checks: $$args FAIL"; failed=$$((failed + 1)); }; \
	done; \
	$(GRADE_MAKE) hold-report HOLD_REPORT_DB=$(GRADE_ECO_DIR)/layout/final.odb \
	  HOLD_REPORT_LOGS="$(GRADE_DIR)/layout/cts.log $(GRADE_DIR)/layout/route.log $(GRADE_DIR)/layout/eco.log \
	  $(GRADE_ECO_DIR)/layout/leakage_recovery.log" \
	  || { echo "grade-eco-checks: hold-report FAIL"; failed=$$((failed + 1)); }; \
	if [ $$failed -ne 0 ]; then echo "grade-eco-checks: FAIL in $$failed targets"; exit 1; fi; \
	echo "grade-eco-checks: every check passed"

# Path classes of the plan, setup at SS and hold at FF in functional mode
# GRADE_PATHS_DB names the database, by default the grade's block, and
# GRADE_PATHS_SDC its constraints, so that A0's can be read alike.
GRADE_PATHS_DB ?= $(GRADE_DIR)/layout/final.odb
GRADE_PATHS_SDC ?= $(GRADE_FUNC_SDC)
GRADE_PATHS_DIR ?= $(dir $(GRADE_PATHS_DB))paths

.PHONY: grade-paths

grade-paths: $(GRADE_PATHS_DB)
	@rm -rf $(GRADE_PATHS_DIR) && mkdir -p $(GRADE_PATHS_DIR)
	for corner in slow fast; do \
	  FUNC_SDC=$(GRADE_PATHS_SDC) REPORT_DB=$< REPORT_MODE=func REPORT_CORNER=$$corner \
	    REPORT_OUT=$(GRADE_PATHS_DIR)/paths_$$corner.log $(PNR) flow/grade_paths.tcl 2>&1 \
	    | tee $(GRADE_PATHS_DIR)/paths_$$corner.log || exit 1; \
	done

# RTL benches at the grade's period
grade-rtl-bench: a2-src
	RTL_BENCH_ARGS=+period_ns=$(GRADE_CLOCK_NS) $(MAKE) --no-print-directory a2-rtl-bench \
	  A2_RTL_BENCH_DIR=$(GRADE_DIR)/rtl_bench

# Continuous integration of the grade
# CI stops the grade at placement, as it does the block, and judges its
# synthesis netlist early.
ci-grade: grade-design
	$(GRADE_MAKE) place
	$(GRADE_MAKE) equivalence
	$(GRADE_MAKE) check-floorplan
	signoff run signoff/$(TOP)_1200.toml --only lock,design,bench --out $(GRADE_DIR)/ci-bench
	signoff run signoff/$(TOP)_1200.toml --early $(GRADE_DIR)/synth/synth.v

# Layout picture of the grade's final level
grade-picture: grade-eco flow/picture.tcl
	LAYOUT_DIR=$(GRADE_ECO_DIR)/layout PICTURE=$(GRADE_ECO_DIR)/layout/layout_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	convert $(GRADE_ECO_DIR)/layout/layout_full.png -draw "$$(cat $(GRADE_ECO_DIR)/layout/layout_full.png.draw)" \
	  -resize 640x -colors 32 png8:$(GRADE_ECO_DIR)/layout/layout.png
	@echo "picture: wrote $(GRADE_ECO_DIR)/layout/layout.png, $$(stat -c %s $(GRADE_ECO_DIR)/layout/layout.png) bytes"
