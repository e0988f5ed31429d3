# Detailed routing of the ECO's changed nets, and the fill and supply
# connections after it, shared by flow/scripts/eco.tcl and
# flow/scripts/eco_route.tcl. A detailed_route that stops, as on DRT-1231 (a
# pin without an access point), ends the session with an error, and
# flow/scripts/eco_route_again.sh routes again from 5_4_eco_placed.odb.
proc eco_detailed_route {} {
  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    utl::error FLW 989 "ECO detailed routing stopped: $message"
  }
  if {![design_is_routed]} {
    utl::error FLW 982 "ECO routing left unrouted nets."
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
