# HOLD AT THE EXTRACTION'S GAP
# The extraction takes up to 25.6 ps off the hold slack that this estimate
# gives at FF (flow/scripts/parasitics_gap.tcl), so hold is repaired again
# here with GRT_HOLD_MARGIN in hand. The same margin at the tree stopped the
# repair with RSZ-0060 after 8,417 buffers, stuck on one scan input that the
# placement estimate could not bring past 5.5 ps, so it applies only here, and
# a repair that runs out of buffers leaves what it has done.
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
