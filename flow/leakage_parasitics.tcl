# Puttyroot leakage recovery, parasitics

source flow/setup.tcl
source flow/config.tcl

# Read the closed database
read_db $::env(ECO_START)

# Extract its wires
# Extraction drops the router's patches from this session's database, so
# the swaps are made in a session of their own that reads this SPEF.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_LAYOUT_DIR)/start.spef
puts "leakage recovery: parasitics of $::env(ECO_START) written"
