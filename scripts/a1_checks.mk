# Own checks of revision A1

# Each check reads the final database of puttyroot_a1, which the metal patch
# writes from the A0 database of puttyroot_eco. The targets of the A0 checks
# are reused with their database variables set to it. A1_SPARES is the
# patch's table of the spares that it took into use.
A1_DIR ?= build/$(TOP)_a1
A1_LAYOUT_DIR ?= $(A1_DIR)/layout
A1_SPARES ?= eco/a1/spares.tsv
A1_FAILURES = $(A1_DIR)/checks_failures.txt

.PHONY: a1-checks a1-vt-mix a1-spare-report a1-spare-fault a1-views a1-views-copy a1-picture

# Run every check, note each failure, and fail at the end if any failed
# The scan checks follow the chain changes that the patch writes beside its
# netlist (scan_changes.txt), so that each threaded spare flop is counted in
# its chain. The hold report counts the same hold buffers as the ECO's,
# because the patch adds no cell.
a1-checks:
	@mkdir -p $(A1_DIR) && rm -f $(A1_FAILURES)
	$(MAKE) xcheck-final FINAL_LAYOUT_DIR=$(A1_LAYOUT_DIR) \
	  || echo "four-state check of $(A1_LAYOUT_DIR)/final.v" >> $(A1_FAILURES)
	$(MAKE) scan-shift-final FINAL_LAYOUT_DIR=$(A1_LAYOUT_DIR) \
	  || echo "scan shift of $(A1_LAYOUT_DIR)/final.v" >> $(A1_FAILURES)
	$(MAKE) clock-report CLOCK_REPORT_DB=$(A1_LAYOUT_DIR)/final.def CLOCK_REPORT_DIR=$(A1_LAYOUT_DIR) \
	  || echo "clock report of revision A1" >> $(A1_FAILURES)
	$(MAKE) hold-report HOLD_REPORT_DB=$(A1_LAYOUT_DIR)/final.odb \
	  HOLD_REPORT_LOGS="$(HOLD_REPORT_LOGS) $(ECO_LAYOUT_DIR)/leakage_recovery.log" \
	  || echo "hold-buffer report of revision A1" >> $(A1_FAILURES)
	$(MAKE) a1-vt-mix || echo "Vt mix of revision A1" >> $(A1_FAILURES)
	$(MAKE) a1-spare-report || echo "spare-cell report of revision A1" >> $(A1_FAILURES)
	@if [ -s $(A1_FAILURES) ]; then \
	  echo "a1-checks: FAIL in $$(wc -l < $(A1_FAILURES)) checks:"; sed 's/^/  /' $(A1_FAILURES); exit 1; \
	fi
	@echo "a1-checks: every check passed"

# RVT floor and SLVT cap, as for the leakage-recovery ECO
a1-vt-mix: $(A1_LAYOUT_DIR)/final.def
	python3 scripts/vt_mix.py --min-rvt 35 --max-slvt 25 $<

# Spare-cell report
# The spares named in A1_SPARES must be in use as listed, and every other
# spare must still be free. The spares stay held to the placement record.
A1_SPARE_REPORT_DIR = $(A1_LAYOUT_DIR)/spares_final

a1-spare-report: $(A1_LAYOUT_DIR)/final.odb $(A1_SPARES)
	@rm -rf $(A1_SPARE_REPORT_DIR) && mkdir -p $(A1_SPARE_REPORT_DIR)
	REPORT_DB=$< REPORT_DIR=$(A1_SPARE_REPORT_DIR) $(PNR) flow/spare_report.tcl 2>&1 \
	  | tee $(A1_SPARE_REPORT_DIR)/spare_report.log
	python3 scripts/spare_report.py --dir $(A1_SPARE_REPORT_DIR) --record $(SPARE_RECORD) \
	  --control-units $(call spare_setting,spare_control_units) \
	  --bit-units $(call spare_setting,spare_bit_units) \
	  --bits $(call spare_setting,spare_control_bits) --limit $(call spare_setting,spare_reach_limit) \
	  --used $(A1_SPARES) --report $(A1_SPARE_REPORT_DIR)/spare_report.txt

# Plant a used spare that the table does not list, for the sign-off faults check
a1-spare-fault:
	FAULT_DB=$(A1_LAYOUT_DIR)/final.odb FAULT_SPARES=$(A1_SPARES) $(PNR) tests/faults/spare_used_a1.tcl

# Hand-off views of revision A1
# The views are written as the ECO's are, into a folder of their own. The
# LEF abstract and the timing models are kept in views/a1/ once the final
# layout of A1 stands, as those of A0 are kept in views/.
A1_VIEWS_DIR = $(A1_DIR)/views
A1_KEPT_VIEWS = $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)

a1-views:
	$(MAKE) views VIEWS_SOURCE=$(A1_LAYOUT_DIR) VIEWS_DIR=$(A1_VIEWS_DIR)

a1-views-copy: a1-views
	@mkdir -p views/a1
	cp $(addprefix $(A1_VIEWS_DIR)/,$(A1_KEPT_VIEWS)) views/a1/
	@echo "views: $(words $(A1_KEPT_VIEWS)) views of revision A1 copied into views/a1"

# Layout picture, with the used spares in cyan among the free ones in magenta
# The picture is drawn 1600 pixels wide and reduced to 640, so the used
# spares' boxes are scaled by 0.4 when they are drawn after the reduction.
a1-picture: $(A1_LAYOUT_DIR)/final.def flow/picture.tcl $(A1_SPARES)
	@rm -f $(A1_LAYOUT_DIR)/layout.png $(A1_LAYOUT_DIR)/layout_full.png.used.draw
	LAYOUT_DIR=$(A1_LAYOUT_DIR) PICTURE=$(A1_LAYOUT_DIR)/layout_full.png PICTURE_USED_SPARES=$(A1_SPARES) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	convert $(A1_LAYOUT_DIR)/layout_full.png -draw "$$(cat $(A1_LAYOUT_DIR)/layout_full.png.draw)" -resize 640x -colors 32 \
	  -draw "scale 0.4,0.4 $$(cat $(A1_LAYOUT_DIR)/layout_full.png.used.draw)" png8:$(A1_LAYOUT_DIR)/layout.png
	@echo "picture: wrote $(A1_LAYOUT_DIR)/layout.png, $$(stat -c %s $(A1_LAYOUT_DIR)/layout.png) bytes"
