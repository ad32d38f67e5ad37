# Hand-off views

# Source layout
# VIEWS_SOURCE names the layout folder whose final database, netlist and GDS
# the views are taken from, by default that of the leakage-recovery ECO, and
# VIEWS_DIR the folder they go to. Revision A1's views are written with both
# set to its own folders (make a1-views).
VIEWS_SOURCE ?= $(ECO_LAYOUT_DIR)
VIEWS_DIR := build/$(TOP)_eco/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
export LIBS_TYPICAL := $(strip $(call cell_libs,TT,$(VT_FLAVOURS)))
view_libs_ss := $(LIBS_SLOW)
view_libs_tt := $(LIBS_TYPICAL)
view_libs_ff := $(LIBS_FAST)

VIEWS := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc $(VIEWS_DIR)/$(TOP)_$(mode).sdc.checked)

.PHONY: views handoff

views: $(VIEWS)
	@echo "views: $(words $(VIEWS)) files in $(VIEWS_DIR)"

handoff: views

# Layout and netlist
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_SOURCE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_SOURCE)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Abstract
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_SOURCE)/final.odb $(call stamps,flow/views_abstract.tcl)
	@mkdir -p $(@D)
	VIEWS_DB=$< VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/views_abstract.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log

# Constraints of each mode, resolved
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_SOURCE)/final.odb $(call stamps,$(FUNC_SDC) $(SHIFT_SDC) flow/views_sdc.tcl $(FLOW_COMMON))
	@mkdir -p $(@D)
	VIEWS_DB=$< VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$* $(PNR) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/constraints_$*.log

# Read each back alone
$(VIEWS_DIR)/$(TOP)_%.sdc.checked: $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_DIR)/$(TOP)_ss.spef $(call stamps,flow/views_check.tcl)
	VIEWS_DB=$(VIEWS_SOURCE)/final.odb VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$* $(PNR) flow/views_check.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/check_$*.log
	@touch $@

# Timing model and parasitics of each corner, a session each
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef &: $(VIEWS_SOURCE)/final.odb $(VIEWS_DIR)/$(TOP)_func.sdc \
    $(call stamps,flow/views_timing.tcl)
	VIEWS_DB=$< VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* VIEWS_LIBS="$(view_libs_$*)" $(PNR) flow/views_timing.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/timing_$*.log
