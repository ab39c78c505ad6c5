# Extraction of the routed design, in a process of its own
# flow/post_route.tcl and flow/routed_repair.tcl start this script and read the SPEF that it
# writes. The database is not written here, since extraction rewrites the wires without the
# router's patches. EXTRACT_ODB and EXTRACT_SDC name another database of the results folder.

source $::env(SCRIPTS_DIR)/load.tcl
set odb [expr {[info exists ::env(EXTRACT_ODB)] ? $::env(EXTRACT_ODB) : "5_2_route.odb"}]
set sdc [expr {[info exists ::env(EXTRACT_SDC)] ? $::env(EXTRACT_SDC) : "5_1_grt.sdc"}]
load_design $odb $sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
