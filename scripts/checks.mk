# Reset and scan simulations

CHECKS_DIR := $(BUILD_DIR)/checks
MACRO_MODELS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
SCAN_NETLIST ?= $(LAYOUT_DIR)/place.v

.PHONY: xcheck xcheck-rtl xcheck-synth xcheck-placed xcheck-final scan-shift scan-shift-final

# Cell models
# The kit models its cells at RVT only. LVT and SLVT cells have the same
# functions, so the run-time copy repeats every model under their names.
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CELL_MODELS := $(CHECKS_DIR)/cells.v

$(CELL_MODELS): $(KIT_CELL_MODELS)
	@test -n "$^" || { echo "checks: no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; done > $@

# Control outputs after reset
xcheck: xcheck-rtl xcheck-synth

xcheck-rtl: $(CELL_MODELS)
	$(XCHECK) $(CHECKS_DIR)/xcheck_rtl $(CELL_MODELS) $(RTL_FILES) $(MACRO_MODELS)

xcheck-synth: $(SYNTH_DIR)/synth.v $(CELL_MODELS)
	$(XCHECK) $(CHECKS_DIR)/xcheck_synth $(CELL_MODELS) $< $(MACRO_MODELS)

xcheck-placed: $(LAYOUT_DIR)/place.def $(CELL_MODELS)
	$(XCHECK) $(CHECKS_DIR)/xcheck_placed $(CELL_MODELS) $(SCAN_NETLIST) $(MACRO_MODELS)

# Scan shift through every chain
scan-shift: $(LAYOUT_DIR)/place.def $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_shift
	@rm -f $(CHECKS_DIR)/scan_shift/chains.f
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --log $(LAYOUT_DIR)/place.log \
	  --plusargs $(CHECKS_DIR)/scan_shift/chains.f
	$(SCAN_SHIFT) $(CHECKS_DIR)/scan_shift $(CELL_MODELS) $(SCAN_NETLIST) \
	  $(CHECKS_DIR)/scan_shift/chains.f $(MACRO_MODELS)

# Checks of a final netlist
# The netlist and the folder of its results follow FINAL_LAYOUT_DIR, so the
# same targets serve the leakage-recovery ECO. The netlist is written with
# the final DEF. The chains are stitched at placement, whose log gives their
# lengths at both levels.
FINAL_LAYOUT_DIR ?= $(LAYOUT_DIR)
FINAL_NETLIST := $(FINAL_LAYOUT_DIR)/final.v
FINAL_CHECKS_DIR := $(dir $(FINAL_LAYOUT_DIR))checks/final

xcheck-final: $(FINAL_LAYOUT_DIR)/final.def $(CELL_MODELS)
	$(XCHECK) $(FINAL_CHECKS_DIR)/xcheck $(CELL_MODELS) $(FINAL_NETLIST) $(MACRO_MODELS)

scan-shift-final: $(FINAL_LAYOUT_DIR)/final.def $(CELL_MODELS)
	@mkdir -p $(FINAL_CHECKS_DIR)/scan_shift
	@rm -f $(FINAL_CHECKS_DIR)/scan_shift/chains.f
	python3 scripts/scan_chains.py $(FINAL_NETLIST) --log $(LAYOUT_DIR)/place.log \
	  --plusargs $(FINAL_CHECKS_DIR)/scan_shift/chains.f
	$(SCAN_SHIFT) $(FINAL_CHECKS_DIR)/scan_shift $(CELL_MODELS) $(FINAL_NETLIST) \
	  $(FINAL_CHECKS_DIR)/scan_shift/chains.f $(MACRO_MODELS)

# RTL benches
# These benches read the design's internal signals, so they run on the RTL
# only and stay out of the sign-off bench, which also runs on the netlists.
# Each has a top NAME_tb in tb/NAME_tb.sv and its runs in tb/NAME_runs.txt.
RTL_BENCHES := schedule cutoff hazard
RTL_BENCH_DIR := $(CHECKS_DIR)/rtl_bench
CLOCK_GATE_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TIE_CELL_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
RTL_BENCH_SOURCES := -v $(CLOCK_GATE_MODEL) -v $(TIE_CELL_MODEL) $(RTL_FILES) $(MACRO_MODELS) \
  model/puttyroot_model_pkg.sv tb/puttyroot_tb.sv

.PHONY: rtl-bench $(addsuffix -bench,$(RTL_BENCHES))

rtl-bench:
	@failed=0; \
	for bench in $(RTL_BENCHES); do \
	  $(MAKE) --no-print-directory $$bench-bench || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "rtl-bench: FAIL in $$failed of $(words $(RTL_BENCHES)) benches"; exit 1; fi; \
	echo "rtl-bench: every bench passed"

$(addsuffix -bench,$(RTL_BENCHES)): %-bench:
	$(RTL_BENCH) $(RTL_BENCH_DIR)/$* $*_tb tb/$*_runs.txt $(RTL_BENCH_SOURCES) tb/$*_tb.sv
