# Hand-off abstract

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
