# Leakage-recovery ECO

ECO_DIR := build/$(TOP)_eco
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_START := $(LAYOUT_DIR)/final.odb
ECO_ENV := ECO_START=$(ECO_START) ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR)

.PHONY: leakage-eco vt-mix-eco

leakage-eco: $(ECO_LAYOUT_DIR)/final.gds

# Swap threshold voltages by slack on the closed database
$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/final.def \
    $(call stamps,$(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC) flow/leakage_common.tcl flow/leakage_parasitics.tcl \
    flow/leakage_recovery.tcl flow/leakage_report.tcl)
	@mkdir -p $(ECO_LAYOUT_DIR)
	$(ECO_ENV) $(PNR) flow/leakage_parasitics.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/parasitics.log
	$(ECO_ENV) $(PNR) flow/leakage_recovery.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/leakage_recovery.log
	rm -f $(ECO_LAYOUT_DIR)/leakage_recovery.rpt $(ECO_LAYOUT_DIR)/leakage_report.log
	for database in $(ECO_START) $(ECO_LAYOUT_DIR)/final.odb; do \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      $(ECO_ENV) REPORT_DB=$$database REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	        $(PNR) flow/leakage_report.tcl 2>&1 | tee -a $(ECO_LAYOUT_DIR)/leakage_report.log || exit 1; \
	    done; \
	  done; \
	done

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def $(call stamps,scripts/stream_gds.py)
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --out $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --tech-lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# RVT floor and SLVT cap of the ECO database
vt-mix-eco: $(ECO_LAYOUT_DIR)/final.def
	python3 scripts/vt_mix.py --min-rvt 35 --max-slvt 25 $<
