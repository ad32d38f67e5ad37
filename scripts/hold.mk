# Hold-buffer report

# HOLD_REPORT_DB names the final database to read, by default the block's.
# HOLD_REPORT_LOGS are the stage logs whose hold repair put the buffers in;
# the report fails unless it counts as many. The ECO's database is read with
# HOLD_REPORT_DB=$(ECO_LAYOUT_DIR)/final.odb, and its report goes to its own
# folder. Old results are removed first, so that a failed run leaves none.
HOLD_REPORT_DB ?= $(LAYOUT_DIR)/final.odb
HOLD_REPORT_DIR ?= $(dir $(HOLD_REPORT_DB))hold
HOLD_REPORT_LOGS ?= $(LAYOUT_DIR)/cts.log $(LAYOUT_DIR)/route.log $(LAYOUT_DIR)/eco.log
# Limits: at most 2,250 hold buffers, and on the SRAM inputs no more than
# revision A0's 11
HOLD_REPORT_LIMITS ?= --max-buffers 2250 --max-sram 11

.PHONY: hold-report

hold-report: $(HOLD_REPORT_DB)
	@rm -rf $(HOLD_REPORT_DIR) && mkdir -p $(HOLD_REPORT_DIR)
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    REPORT_DB=$< REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DIR=$(HOLD_REPORT_DIR) \
	      $(PNR) flow/hold_report.tcl 2>&1 | tee $(HOLD_REPORT_DIR)/hold_$${mode}_$$corner.log || exit 1; \
	  done; \
	done
	python3 scripts/hold_report.py --dir $(HOLD_REPORT_DIR) --database $< \
	  --logs $(HOLD_REPORT_LOGS) --report $(HOLD_REPORT_DIR)/hold_report.txt $(HOLD_REPORT_LIMITS)
