# Abstract LEF of the routed block

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(MOORHEN_ODB)
write_abstract_lef -bloat_occupied_layers $::env(MOORHEN_LEF)
