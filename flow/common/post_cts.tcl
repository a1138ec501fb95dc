# Repair after the clock tree, against port budgets from the built tree

# The SDC places port delays at the mean clock arrival of the registers, which
# at_mean_arrival finds only once the tree is built. SDC_FILE is gone by this
# stage, so the flow passes the path as KDET_SDC.
set ::clock_tree_built 1
read_sdc $::env(KDET_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# supplies of the clock and repair buffers
global_connect
