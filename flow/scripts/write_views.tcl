# Hand-off views of the routed block, one corner a session (CORNERS=slow or
# CORNERS=fast): the timing model of that corner and, in the slow session, the
# abstract LEF. With several corners loaded, the fast model takes the slow
# clock-to-output of the SRAMs and would hide hold misses at the chip level.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 970 "Load exactly one corner (CORNERS=slow or CORNERS=fast), not $::env(CORNERS)."
}
set view_corner [lindex $::env(CORNERS) 0]
set views $::env(VIEWS_DIR)
file mkdir $views

# The timing model counts the driving cell of the clock port into every arc,
# which would make hold at the chip level look better than flat timing. The
# views are therefore written from the functional constraints with the port
# drivers left out; the chip level puts its own drivers on the ports.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}

# Parasitics of this corner, extracted from the routed database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The extraction reaches the timer only through a SPEF file. The kit has one
# set of extraction rules, so both sessions write the same parasitics.
write_spef $views/acl_slice.spef
read_spef $views/acl_slice.spef
set_propagated_clock [all_clocks]
# The model includes the tree's insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $view_corner $views/acl_slice_$view_corner.lib
puts "VIEWS timing model $views/acl_slice_$view_corner.lib"

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/acl_slice.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/acl_slice.v
  puts "VIEWS abstract $views/acl_slice.lef, netlist and parasitics"
}
