# Puttyroot synthesis

set_thread_count $::env(THREADS)

# Read libraries
# LVT comes first and gives the units. SLVT is offered for late paths. RVT is
# read only for the clock gate wrapper's cell and the port drivers of the SDC.
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Bar cells
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by the
# flow itself. RVT cells stay barred until the leakage recovery, apart from
# the clock gate and the revision ties that wrappers in the RTL name (see the
# Makefile).
set_dont_use [concat $::env(DONT_USE_CELLS) {*_ASAP7_75t_R}]
unset_dont_use $::env(CLOCK_GATE_CELL)
unset_dont_use $::env(WRAPPER_CLOCK_GATE)
unset_dont_use $::env(REVISION_TIE_CELLS)
set_tie_cells -per_port -low [list $::env(TIE_LO_CELL) L] -high [list $::env(TIE_HI_CELL) H]

# Read design
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
set_reset_inputs {rst_n axil_rst_n}

# Keep registers
# The RTL check pairs registers by name, so constant, equal and complementary
# registers stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep units apart when counting cells by unit
if {$::env(SYNTH_BY_UNIT)} {
  set_keep_hierarchy -all
}

# Keep the revision ties
# Half of them have open outputs, and the other half drive constants, so
# without dont_touch the first would be removed and the second folded into
# the ID read. The nets keep the read logic fed by the cells, so a metal
# revision changes the value read. Kept units name them by path.
set revision_cells $::env(REVISION_CELLS)
if {$::env(SYNTH_BY_UNIT)} {
  set revision_cells [string map {. /} $revision_cells]
}
set_dont_touch [get_cells $revision_cells]
set_dont_touch [get_nets $revision_cells]

# Gate register banks
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)

# Constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Synthesize
synthesize -stages $::env(SYNTH_DIR)/stages
report_results
report_cell_usage > $::env(SYNTH_DIR)/cells.rpt
report_estimate -path_count 4 > $::env(SYNTH_DIR)/estimate.rpt
report_checks -path_count 20 > $::env(SYNTH_DIR)/paths.rpt
write_hints $::env(SYNTH_DIR)/hints
write_netlist $::env(SYNTH_DIR)/synth.v
