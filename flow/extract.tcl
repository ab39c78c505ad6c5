# Extraction of the routed design, in a process of its own
# flow/post_route.tcl starts this script and reads the SPEF that it writes. The database is
# not written here, since extraction rewrites the wires without the router's patches.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
