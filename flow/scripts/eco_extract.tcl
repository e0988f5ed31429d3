# Parasitics of the routed database for the ECO, in a session of its own:
# extracting in the ECO's own session left the detailed router with close to
# a million false markers when it routed the changed nets again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_routed.spef
