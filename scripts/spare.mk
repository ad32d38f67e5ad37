# Spare-cell report

# SPARE_REPORT_DB names the final database to read, by default the block's.
# The spares are fixed at placement, whose record both levels are held to.
# The ECO's database is read with SPARE_REPORT_DB=$(ECO_LAYOUT_DIR)/final.odb.
# Old results are removed first, so that a failed run leaves none.
SPARE_REPORT_DB ?= $(LAYOUT_DIR)/final.odb
SPARE_REPORT_DIR ?= $(dir $(SPARE_REPORT_DB))spares_final
SPARE_RECORD := $(LAYOUT_DIR)/spares/placed.tsv
# The spares must make 1 to 2% of the standard cells
SPARE_SHARE := 1 2
spare_setting = $(shell sed -n 's/^set $(1) //p' flow/config.tcl | tr -d '{}')

.PHONY: spare-report spare-fault

spare-report: $(SPARE_REPORT_DB)
	@rm -rf $(SPARE_REPORT_DIR) && mkdir -p $(SPARE_REPORT_DIR)
	REPORT_DB=$< REPORT_DIR=$(SPARE_REPORT_DIR) $(PNR) flow/spare_report.tcl 2>&1 \
	  | tee $(SPARE_REPORT_DIR)/spare_report.log
	python3 scripts/spare_report.py --dir $(SPARE_REPORT_DIR) --record $(SPARE_RECORD) \
	  --control-units $(call spare_setting,spare_control_units) \
	  --bit-units $(call spare_setting,spare_bit_units) \
	  --bits $(call spare_setting,spare_control_bits) --limit $(call spare_setting,spare_reach_limit) \
	  --share $(SPARE_SHARE) --report $(SPARE_REPORT_DIR)/spare_report.txt

# Plant a used spare in a copy of the project, for the sign-off faults check
spare-fault:
	$(PNR) tests/faults/spare_used.tcl
