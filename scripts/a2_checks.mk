# Own checks of revision A2

# Each check reads the final database of puttyroot_a2, which the metal patch
# writes from the A1 database of puttyroot_a1. The targets of the A0 checks
# are reused with their database variables set to it. A2_SPARES is the table
# of every spare in use, A1's and A2's.
A2_DIR ?= build/$(TOP)_a2
A2_LAYOUT_DIR ?= $(A2_DIR)/layout
A2_SPARES ?= $(A2_DIR)/spares.tsv
A2_FAILURES = $(A2_DIR)/checks_failures.txt

.PHONY: a2-checks a2-paths a2-vt-mix a2-spare-report a2-spare-fault a2-views a2-views-copy a2-picture

# Run every check, note each failure, and fail at the end if any failed
# The scan checks follow the chain changes that the patch writes beside its
# netlist (scan_changes.txt), so that each threaded spare flop is counted in
# its chain. The hold report counts the same hold buffers as the ECO's,
# because the patch adds no cell.
a2-checks:
	@mkdir -p $(A2_DIR) && rm -f $(A2_FAILURES)
	$(MAKE) xcheck-final FINAL_LAYOUT_DIR=$(A2_LAYOUT_DIR) \
	  || echo "four-state check of $(A2_LAYOUT_DIR)/final.v" >> $(A2_FAILURES)
	$(MAKE) scan-shift-final FINAL_LAYOUT_DIR=$(A2_LAYOUT_DIR) \
	  || echo "scan shift of $(A2_LAYOUT_DIR)/final.v" >> $(A2_FAILURES)
	$(MAKE) clock-report CLOCK_REPORT_DB=$(A2_LAYOUT_DIR)/final.def CLOCK_REPORT_DIR=$(A2_LAYOUT_DIR) \
	  || echo "clock report of revision A2" >> $(A2_FAILURES)
	$(MAKE) hold-report HOLD_REPORT_DB=$(A2_LAYOUT_DIR)/final.odb \
	  HOLD_REPORT_LOGS="$(HOLD_REPORT_LOGS) $(ECO_LAYOUT_DIR)/leakage_recovery.log" \
	  || echo "hold-buffer report of revision A2" >> $(A2_FAILURES)
	$(MAKE) a2-vt-mix || echo "Vt mix of revision A2" >> $(A2_FAILURES)
	$(MAKE) a2-spare-report || echo "spare-cell report of revision A2" >> $(A2_FAILURES)
	$(MAKE) a2-paths || echo "paths through the A2 patch" >> $(A2_FAILURES)
	@if [ -s $(A2_FAILURES) ]; then \
	  echo "a2-checks: FAIL in $$(wc -l < $(A2_FAILURES)) checks:"; sed 's/^/  /' $(A2_FAILURES); exit 1; \
	fi
	@echo "a2-checks: every check passed"

# RVT floor and SLVT cap, as for the leakage-recovery ECO
a2-vt-mix: $(A2_LAYOUT_DIR)/final.def
	python3 scripts/vt_mix.py --min-rvt 35 --max-slvt 25 $<

# Spare-cell report
# The spares named in A2_SPARES must be in use as listed, and every other
# spare must still be free. The spares stay held to the placement record.
A2_SPARE_REPORT_DIR = $(A2_LAYOUT_DIR)/spares_final

a2-spare-report: $(A2_LAYOUT_DIR)/final.odb $(A2_SPARES)
	@rm -rf $(A2_SPARE_REPORT_DIR) && mkdir -p $(A2_SPARE_REPORT_DIR)
	REPORT_DB=$< REPORT_DIR=$(A2_SPARE_REPORT_DIR) $(PNR) flow/spare_report.tcl 2>&1 \
	  | tee $(A2_SPARE_REPORT_DIR)/spare_report.log
	python3 scripts/spare_report.py --dir $(A2_SPARE_REPORT_DIR) --record $(SPARE_RECORD) \
	  --control-units $(call spare_setting,spare_control_units) \
	  --bit-units $(call spare_setting,spare_bit_units) \
	  --bits $(call spare_setting,spare_control_bits) --limit $(call spare_setting,spare_reach_limit) \
	  --used $(A2_SPARES) --report $(A2_SPARE_REPORT_DIR)/spare_report.txt

# Plant a used spare that the table does not list, for the sign-off faults check
a2-spare-fault:
	FAULT_DB=$(A2_LAYOUT_DIR)/final.odb FAULT_SPARES=$(A2_SPARES) $(PNR) tests/faults/spare_used_a1.tcl

# Hand-off views of revision A2
# The views are written as the ECO's are, into a folder of their own. The
# LEF abstract and the timing models are kept in views/a2/ once the final
# layout of A2 stands, as those of A0 are kept in views/.
A2_VIEWS_DIR = $(A2_DIR)/views
A2_KEPT_VIEWS = $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)

a2-views:
	$(MAKE) views VIEWS_SOURCE=$(A2_LAYOUT_DIR) VIEWS_DIR=$(A2_VIEWS_DIR)

a2-views-copy: a2-views
	@mkdir -p views/a2
	cp $(addprefix $(A2_VIEWS_DIR)/,$(A2_KEPT_VIEWS)) views/a2/
	@echo "views: $(words $(A2_KEPT_VIEWS)) views of revision A2 copied into views/a2"

# Layout picture, with the used spares in cyan among the free ones in magenta
# The picture is drawn 1600 pixels wide and reduced to 640, so the used
# spares' boxes are scaled by 0.4 when they are drawn after the reduction.
a2-picture: $(A2_LAYOUT_DIR)/final.def flow/picture.tcl $(A2_SPARES)
	@rm -f $(A2_LAYOUT_DIR)/layout.png $(A2_LAYOUT_DIR)/layout_full.png.used.draw
	LAYOUT_DIR=$(A2_LAYOUT_DIR) PICTURE=$(A2_LAYOUT_DIR)/layout_full.png PICTURE_USED_SPARES=$(A2_SPARES) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	convert $(A2_LAYOUT_DIR)/layout_full.png -draw "$$(cat $(A2_LAYOUT_DIR)/layout_full.png.draw)" -resize 640x -colors 32 \
	  -draw "scale 0.4,0.4 $$(cat $(A2_LAYOUT_DIR)/layout_full.png.used.draw)" png8:$(A2_LAYOUT_DIR)/layout.png
	@echo "picture: wrote $(A2_LAYOUT_DIR)/layout.png, $$(stat -c %s $(A2_LAYOUT_DIR)/layout.png) bytes"

# Paths through the patch
# The worst path through each used spare, setup at SS and hold at FF in both
# modes, one session a mode and corner
A2_PATHS_DIR = $(A2_LAYOUT_DIR)/paths

a2-paths: $(A2_LAYOUT_DIR)/final.odb $(call stamps,flow/a2_paths.tcl)
	@rm -rf $(A2_PATHS_DIR) && mkdir -p $(A2_PATHS_DIR)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    REPORT_DB=$< REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_OUT=$(A2_PATHS_DIR)/paths_$${mode}_$$corner.log \
	      PATCH_SPARES=$(A2_OWN_SPARES) $(PNR) flow/a2_paths.tcl 2>&1 | tee $(A2_PATHS_DIR)/paths_$${mode}_$$corner.log || exit 1; \
	  done; \
	done
