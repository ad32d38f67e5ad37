# Puttyroot build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := puttyroot
BUILD_DIR ?= build/$(TOP)
THREADS := 8

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
export FUNC_SDC SHIFT_SDC

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
cell_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

VT_FLAVOURS := LVT SLVT RVT
export LIBS_SLOW := $(strip $(call cell_libs,SS,$(VT_FLAVOURS)))
export LIBS_FAST := $(strip $(call cell_libs,FF,$(VT_FLAVOURS)))
export LIBS_TYPICAL := $(strip $(call cell_libs,TT,$(VT_FLAVOURS)))
export MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export PLATFORM_DIR

# Cell choice
# FAx1 comes in one weak size, and as the XOR3 of the Chien trees its sum
# output took over 100 ps a stage at SS once placed, so it is barred.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1*
export CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
# The clock-gate wrapper (rtl/clock_gate.sv) instantiates ICGx1_ASAP7_75t_R
# for the five unit clock gates. Every step bars ICG* (synthesis infers its
# own gates from CLOCK_GATE_CELL) and the RVT cells until the leakage
# recovery, which put the wrapper's cell on the lists too. Synthesis and
# each layout step therefore take WRAPPER_CLOCK_GATE off their lists again,
# so that the lists agree with the RTL and no step warns of a barred cell
# in the netlist. The cell is then free to setup repair too, which gives
# inferred gates its RVT flavour where their paths have slack: 247 of the
# 777 inferred gates of the release layout. Keeping them LVT with
# dont_touch changed the clock tree (1,301 buffers against 1,106) and took
# hold buffers from 819 to 1,377, so the swaps stand; the trees are built
# and timed with them, and sign-off passes clock slew and skew.
export WRAPPER_CLOCK_GATE := ICGx1_ASAP7_75t_R
# The revision field (rtl/metal_revision.sv) gives each bit of the ID
# register's revision a tie-high and a tie-low cell, with the bit's net on
# one and the other output open, so that a metal-only revision can move the
# net across. They are RVT, because the kit's simulation models name only
# RVT cells, and each leaks about 1 pW. Synthesis takes these masters off
# its list, as for the clock gate, and keeps the cells under REVISION_CELLS
# and their nets with dont_touch. Without it the cells with open outputs are
# removed and the bits become constants in the read logic.
export REVISION_TIE_CELLS := TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
export REVISION_CELLS := u_ecc_regs.u_revision.*
export CLOCK_GATE_MIN_BITS := 8
export TIE_LO_CELL := TIELOx1_ASAP7_75t_L
export TIE_HI_CELL := TIEHIx1_ASAP7_75t_L
export SIGNOFF_SDC_DIR := /opt/signoff

export TOP THREADS
# A speed grade names its own layout settings (scripts/grade.mk)
export GRADE_SETTINGS ?=
export RTL_FILES := $(RTL_FILES)
export SDC_FILE := $(FUNC_SDC)

include tools/tools.mk

# Content stamps
# Stages depend on a stamp of each source rather than on the source, and a
# stamp is rewritten only when its file's checksum changes. A fresh checkout
# over a kept build folder then redoes only what changed. The stamps are
# brought up to date while the Makefile is read, so make -n plans the same.
STAMP_DIR := $(BUILD_DIR)/stamps
STAMPED := $(sort $(RTL_FILES) design.json $(wildcard constraints/*.sdc constraints/*/*.sdc flow/*.tcl scripts/*.py eco/*/*) tools/synth.tcl)
stamp_changes := $(shell scripts/content_stamps.sh $(STAMP_DIR) $(STAMPED))
$(if $(stamp_changes),$(info $(stamp_changes)))
stamps = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

$(STAMP_DIR)/%.sha256:
	@echo "stamps: $* is not among the stamped inputs or cannot be read"
	@exit 1

SYNTH_DIR := $(BUILD_DIR)/synth
export SYNTH_DIR
export SYNTH_BY_UNIT := 0

.PHONY: synth synth-units floorplan place cts route eco final early equivalence check-floorplan ci ci-bench ci-flow vt-mix vt-mix-final clock-report slack-report picture signoff

# Synthesis
synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: $(call stamps,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Cell count by unit, from a run that keeps the units apart
synth-units:
	@mkdir -p $(BUILD_DIR)/units
	SYNTH_DIR=$(BUILD_DIR)/units SYNTH_BY_UNIT=1 $(SYNTH) 2>&1 | tee $(BUILD_DIR)/units/synth.log

# Layout
LAYOUT_DIR := $(BUILD_DIR)/layout
export LAYOUT_DIR
export SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
FLOW_COMMON := flow/setup.tcl flow/config.tcl

floorplan: $(LAYOUT_DIR)/floorplan.odb

$(LAYOUT_DIR)/floorplan.odb: $(SYNTH_DIR)/synth.v $(call stamps,$(FUNC_SDC) $(FLOW_COMMON) \
    flow/floorplan.tcl flow/scan_insert.tcl flow/pins.tcl flow/power_grid.tcl)
	@mkdir -p $(LAYOUT_DIR)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/floorplan.log

place: $(LAYOUT_DIR)/place.def

$(LAYOUT_DIR)/place.def: $(LAYOUT_DIR)/floorplan.odb $(call stamps,$(FLOW_COMMON) \
    flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl flow/spares.tcl scripts/spare_plan.py flow/report.tcl flow/checks.tcl)
	$(PNR) flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/place.log

cts: $(LAYOUT_DIR)/cts.odb

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/place.def $(call stamps,$(FLOW_COMMON) flow/cts.tcl flow/scan_restitch.tcl flow/report.tcl)
	$(PNR) flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/cts.log

route: $(LAYOUT_DIR)/route.odb

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/cts.odb $(call stamps,$(FLOW_COMMON) flow/route.tcl flow/report.tcl)
	$(PNR) flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/route.log

eco: $(LAYOUT_DIR)/eco.odb

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/route.odb $(call stamps,$(FLOW_COMMON) flow/eco.tcl flow/report.tcl)
	$(PNR) flow/eco.tcl 2>&1 | tee $(LAYOUT_DIR)/eco.log

final: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/eco.odb $(call stamps,$(FLOW_COMMON) flow/final.tcl)
	$(PNR) flow/final.tcl 2>&1 | tee $(LAYOUT_DIR)/final.log

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def $(call stamps,scripts/stream_gds.py)
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --out $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --tech-lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# Checks
early: $(LAYOUT_DIR)/place.def
	signoff run signoff/$(TOP).toml --early $<

equivalence: $(LAYOUT_DIR)/place.def
	$(LEC) $(LAYOUT_DIR)/place.v $(BUILD_DIR)/equivalence

check-floorplan: $(LAYOUT_DIR)/place.def
	python3 scripts/check_floorplan.py --config flow/config.tcl \
	  --floorplan $(LAYOUT_DIR)/floorplan.def --placed $< $(CELL_LEFS) $(MACRO_LEFS)

vt-mix: $(LAYOUT_DIR)/place.def
	python3 scripts/vt_mix.py $(SYNTH_DIR)/synth.v
	python3 scripts/vt_mix.py $<

vt-mix-final: $(LAYOUT_DIR)/final.def
	python3 scripts/vt_mix.py $<

# Clock trees and utilization of the final layout, one corner and mode a session
# Every session runs, and the target fails after the last if any failed.
CLOCK_REPORT_DB ?= $(LAYOUT_DIR)/final.def
CLOCK_REPORT_DIR ?= $(LAYOUT_DIR)

clock-report: $(CLOCK_REPORT_DB)
	@failed=0; \
	for corner in slow typical fast; do \
	  for mode in func shift; do \
	    echo "clock report: $< at $$corner in $$mode mode"; \
	    LAYOUT_DIR=$(CLOCK_REPORT_DIR) REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_DB=$< \
	      $(PNR) flow/clock_report.tcl 2>&1 | tee $(CLOCK_REPORT_DIR)/clock_report_$${corner}_$$mode.log \
	      || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "clock report: slew by corner and mode"; \
	grep -h '^clock slew: \(PASS\|FAIL\)' $(CLOCK_REPORT_DIR)/clock_report_{slow,typical,fast}_{func,shift}.log; \
	if [ $$failed -ne 0 ]; then echo "clock report: FAIL in $$failed of 6 sessions"; exit 1; fi; \
	echo "clock report: every corner and mode passed"

# Worst endpoints and slack by unit, setup at SS and hold at FF, one corner a session
SLACK_REPORT_DB ?= $(LAYOUT_DIR)/final.odb
SLACK_REPORT_DIR ?= $(LAYOUT_DIR)

slack-report: $(SLACK_REPORT_DB)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DB=$< \
	      REPORT_OUT=$(SLACK_REPORT_DIR)/slack_$${mode}_$$corner.log $(PNR) flow/slack_report.tcl 2>&1 \
	      | tee $(SLACK_REPORT_DIR)/slack_$${mode}_$$corner.log || exit 1; \
	  done; \
	done

# Layout picture
picture: $(LAYOUT_DIR)/final.def flow/picture.tcl
	PICTURE=$(LAYOUT_DIR)/layout_full.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	convert $(LAYOUT_DIR)/layout_full.png -draw "$$(cat $(LAYOUT_DIR)/layout_full.png.draw)" -resize 640x -colors 32 \
	  png8:$(LAYOUT_DIR)/layout.png
	@echo "picture: wrote $(LAYOUT_DIR)/layout.png, $$(stat -c %s $(LAYOUT_DIR)/layout.png) bytes"

# Sign-off
# The six levels are built to GDS and judged by the sign-off command, and
# the project's own checks run on every final netlist. The views are built
# ahead of each level's sign-off that compares the committed ones with them.
# Revisions A1 and A2 follow A0's levels, because their patches start from
# the ECO's database and A1's, and the 1,200 MHz grade comes last, because its block is held
# to A0's outline and pins. Every step runs, each failure is noted, and the target fails at
# the end if any step failed. Only the recursive make lines run under make
# -n, which keeps a dry run from starting the sign-off command.
SIGNOFF_FAILURES := $(BUILD_DIR)/signoff_failures.txt

# SIGNOFF_FLAGS passes --release or --record to every sign-off run.
SIGNOFF_FLAGS ?=

signoff:
	@mkdir -p $(BUILD_DIR) && rm -f $(SIGNOFF_FAILURES)
	$(MAKE) final || echo "build of $(TOP)" >> $(SIGNOFF_FAILURES)
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) || echo "sign-off of $(TOP)" >> $(SIGNOFF_FAILURES)
	$(MAKE) leakage-eco || echo "leakage-recovery ECO" >> $(SIGNOFF_FAILURES)
	$(MAKE) views || echo "hand-off views" >> $(SIGNOFF_FAILURES)
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) || echo "sign-off of $(TOP)_eco" >> $(SIGNOFF_FAILURES)
	$(MAKE) rtl-bench || echo "RTL benches" >> $(SIGNOFF_FAILURES)
	$(MAKE) xcheck || echo "four-state check of the RTL and synthesis netlist" >> $(SIGNOFF_FAILURES)
	$(MAKE) xcheck-final scan-shift-final || echo "own checks of $(LAYOUT_DIR)/final.v" >> $(SIGNOFF_FAILURES)
	$(MAKE) xcheck-final scan-shift-final FINAL_LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
	  || echo "own checks of $(ECO_LAYOUT_DIR)/final.v" >> $(SIGNOFF_FAILURES)
	$(MAKE) vt-mix-final || echo "Vt mix of $(TOP)" >> $(SIGNOFF_FAILURES)
	$(MAKE) vt-mix-eco || echo "Vt mix of the ECO" >> $(SIGNOFF_FAILURES)
	$(MAKE) clock-report || echo "clock report of $(TOP)" >> $(SIGNOFF_FAILURES)
	$(MAKE) slack-report || echo "slack report of $(TOP)" >> $(SIGNOFF_FAILURES)
	$(MAKE) clock-report CLOCK_REPORT_DB=$(ECO_LAYOUT_DIR)/final.def CLOCK_REPORT_DIR=$(ECO_LAYOUT_DIR) \
	  || echo "clock report of the ECO" >> $(SIGNOFF_FAILURES)
	$(MAKE) congestion-map unit-map || echo "layout maps of $(TOP)" >> $(SIGNOFF_FAILURES)
	$(MAKE) hold-report || echo "hold-buffer report of $(TOP)" >> $(SIGNOFF_FAILURES)
	$(MAKE) hold-report HOLD_REPORT_DB=$(ECO_LAYOUT_DIR)/final.odb \
	  HOLD_REPORT_LOGS="$(HOLD_REPORT_LOGS) $(ECO_LAYOUT_DIR)/leakage_recovery.log" \
	  || echo "hold-buffer report of the ECO" >> $(SIGNOFF_FAILURES)
	$(MAKE) spare-report || echo "spare-cell report of $(TOP)" >> $(SIGNOFF_FAILURES)
	$(MAKE) spare-report SPARE_REPORT_DB=$(ECO_LAYOUT_DIR)/final.odb \
	  || echo "spare-cell report of the ECO" >> $(SIGNOFF_FAILURES)
	$(MAKE) tapeout-check || echo "tape-out database of revision $(TAPEOUT_REVISION)" >> $(SIGNOFF_FAILURES)
	$(MAKE) a1 || echo "build of $(TOP)_a1" >> $(SIGNOFF_FAILURES)
	$(MAKE) a1-views || echo "hand-off views of $(TOP)_a1" >> $(SIGNOFF_FAILURES)
	signoff run signoff/$(TOP)_a1.toml $(SIGNOFF_FLAGS) || echo "sign-off of $(TOP)_a1" >> $(SIGNOFF_FAILURES)
	$(MAKE) a1-checks || echo "own checks of $(TOP)_a1" >> $(SIGNOFF_FAILURES)
	$(MAKE) a1-rtl-bench || echo "RTL benches of $(TOP)_a1" >> $(SIGNOFF_FAILURES)
	$(MAKE) tapeout-check TAPEOUT_REVISION=A1 || echo "tape-out database of revision A1" >> $(SIGNOFF_FAILURES)
	$(MAKE) a2 || echo "build of $(TOP)_a2" >> $(SIGNOFF_FAILURES)
	$(MAKE) a2-views || echo "hand-off views of $(TOP)_a2" >> $(SIGNOFF_FAILURES)
	signoff run signoff/$(TOP)_a2.toml $(SIGNOFF_FLAGS) || echo "sign-off of $(TOP)_a2" >> $(SIGNOFF_FAILURES)
	$(MAKE) a2-checks || echo "own checks of $(TOP)_a2" >> $(SIGNOFF_FAILURES)
	$(MAKE) a2-rtl-bench || echo "RTL benches of $(TOP)_a2" >> $(SIGNOFF_FAILURES)
	$(MAKE) tapeout-check TAPEOUT_REVISION=A2 || echo "tape-out database of revision A2" >> $(SIGNOFF_FAILURES)
	$(MAKE) grade || echo "build of $(TOP)_1200" >> $(SIGNOFF_FAILURES)
	signoff run signoff/$(TOP)_1200.toml $(SIGNOFF_FLAGS) || echo "sign-off of $(TOP)_1200" >> $(SIGNOFF_FAILURES)
	$(MAKE) grade-views || echo "leakage-recovery ECO and hand-off views of $(TOP)_1200" >> $(SIGNOFF_FAILURES)
	signoff run signoff/$(TOP)_1200_eco.toml $(SIGNOFF_FLAGS) || echo "sign-off of $(TOP)_1200_eco" >> $(SIGNOFF_FAILURES)
	$(MAKE) grade-checks || echo "own checks of $(TOP)_1200" >> $(SIGNOFF_FAILURES)
	$(MAKE) grade-eco-checks || echo "own checks of $(TOP)_1200_eco" >> $(SIGNOFF_FAILURES)
	$(MAKE) grade-rtl-bench || echo "RTL benches of $(TOP)_1200" >> $(SIGNOFF_FAILURES)
	@if [ -s $(SIGNOFF_FAILURES) ]; then \
	  echo "signoff: FAIL in $$(wc -l < $(SIGNOFF_FAILURES)) steps:"; sed 's/^/  /' $(SIGNOFF_FAILURES); exit 1; \
	fi
	@echo "signoff: every step passed"

# Continuous integration
# The checks of A0, A2 and the grade write to folders of their own, so they
# run two at a time, which keeps CI within its 20 minutes. A1's sources are
# frozen patches that A2's carry, so CI leaves A1 to make signoff.
ci:
	$(MAKE) -j2 ci-bench rtl-bench ci-flow ci-a2 ci-grade

# The bench passes, so mutants and coverage run with it on every landing.
ci-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/ci-bench

ci-flow: place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) vt-mix

include scripts/checks.mk
include scripts/eco.mk
include scripts/views.mk
include scripts/maps.mk
include scripts/hold.mk
include scripts/spare.mk
include scripts/tapeout.mk
include scripts/a1.mk
include scripts/a2.mk
include scripts/grade.mk

.DELETE_ON_ERROR:
