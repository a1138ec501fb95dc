# The base level's final database with its libraries, constraints and
# propagated clocks, as both ECO scripts start

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KDET_ECO_BASE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(KDET_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
