# Revision fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FILL_ODB) rev.sdc

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
