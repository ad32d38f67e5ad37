# Reset and scan simulations

CHECKS_DIR := $(BUILD_DIR)/checks
MACRO_MODELS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
SCAN_NETLIST ?= $(LAYOUT_DIR)/place.v

.PHONY: xcheck xcheck-rtl xcheck-synth xcheck-placed scan-shift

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
