source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set_propagated_clock [all_clocks]

# Further constraints, read after the stage's own (the bad input of make
# corner-timing-fault).
if {[info exists ::env(CORNER_EXTRA_SDC)]} {
  read_sdc $::env(CORNER_EXTRA_SDC)
}

# Each corner is timed in a session of its own, since with several corners
# loaded the fast corner takes the slow clock-to-output of the macros.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 960 "Load exactly one corner (CORNERS=slow or CORNERS=fast), not $::env(CORNERS)."
}
set corner [lindex $::env(CORNERS) 0]

# PARASITICS
# A routed database is extracted, a globally routed one is estimated from its
# routes, and anything earlier from placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The extraction reaches the timer only through a SPEF file.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$::env(STAGE)_$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  # The tree runs on M5 and above, far from the platform's clock wire estimate.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}
