# Bad input for the ECO undo check: the database that the ECO wrote, with the
# first of its hold margin swaps left in. As in the ECO's own session, the
# register that launches the worst hold path goes one flavour slower.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb eco_written.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_route_routed.spef

set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
set from [[$inst getMaster] getName]
if {![regsub {_75t_L$} $from {_75t_R} to]} {
  utl::error FLW 993 "The worst hold path starts at [$inst getName], a $from with no slower flavour."
}
$inst swapMaster [[ord::get_db] findMaster $to]
puts "ECO UNDO fault: [$inst getName] $from to $to, for [get_full_name [get_property $path endpoint]] at [format %.1f [get_property $path slack]] ps"
write_db $::env(RESULTS_DIR)/eco_swap_left.odb
