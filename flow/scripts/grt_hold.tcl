# HOLD AT THE EXTRACTION'S GAP
# The extraction takes up to 25.6 ps off the hold slack that the global-route
# estimate gives at FF (flow/scripts/parasitics_gap.tcl), so hold is repaired
# once more with GRT_HOLD_MARGIN in hand, in a session of its own on the saved
# global route: inside the global-route stage the same repair placed about 90
# buffers a minute, here about 500. The same margin at the tree stopped the
# repair with RSZ-0060, stuck on one scan input that the placement estimate
# could not bring past 5.5 ps, so it applies only here, and a repair that runs
# out of buffers leaves what it has done.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] dpl_window.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing

global_route -start_incremental
if {[catch {repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 10 -verbose} message]} {
  utl::warn FLW 985 "Hold repair at $::env(GRT_HOLD_MARGIN) ps stopped early: $message"
}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set ::hold_buffer_report 5_1_grt_sram_hold_buffers.txt
source [file join [file dirname [info script]] sram_hold_buffers.tcl]

# Nets that the router would find without a guide stop detailed routing late.
set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 987 "$unguided nets have no global-route guide after the hold repair."
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
