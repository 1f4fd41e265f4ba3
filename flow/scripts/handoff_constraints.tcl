# Hand-off constraints of one mode

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the wires at every corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Read the mode behind the built tree
# Port budgets then count from the register nearest the mean clock arrival at both corners, and the
# written file names that register's clock pin as the reference.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# Write every value as a number
write_sdc -no_timestamp $::env(HANDOFF_SDC)
