source [file join [file dirname [info script]] port_arcs.tcl]

# The model is read first, so that the session takes its units (ps and fF,
# as the constraints use). The kit's SRAM view gives the SRAM derate of the
# constraints a cell to name, and the cell libraries give the driver cell of
# the ports. The hand-off constraints name the block's own pins as well as its
# ports, so they are read on the hand-off netlist, with the cell libraries
# first for the units.
if {[catch {
  if {[info exists ::env(NETLIST)]} {
    foreach lib $::env(CELL_LIBS) {
      read_liberty $lib
    }
    read_liberty $::env(MACRO_LIB)
    read_verilog $::env(NETLIST)
    link_design acl_slice
  } else {
    # Late model for max paths, early model for min paths
    if {[info exists ::env(EARLY_LIB)]} {
      read_liberty -max $::env(MODEL_LIB)
      read_liberty -min $::env(EARLY_LIB)
    } else {
      read_liberty $::env(MODEL_LIB)
    }
    read_liberty $::env(MACRO_LIB)
    if {[info exists ::env(CELL_LIBS)]} {
      foreach lib $::env(CELL_LIBS) {
        read_liberty $lib
      }
    }
    read_verilog $::env(WRAPPER)
    link_design $::env(WRAPPER_TOP)
  }

  # HAND-OFF CONSTRAINTS
  # Read alone, as chip integration reads them, without the sign-off helper.
  if {[info exists ::env(HANDOFF_SDC)]} {
    puts "VIEWS CHECK reading $::env(HANDOFF_SDC)"
    read_sdc $::env(HANDOFF_SDC)
    puts "VIEWS CHECK read $::env(HANDOFF_SDC)"
    exit 0
  }

  # MODEL ARCS
  port_arcs::read_constraints $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  port_arcs::write $::env(ARCS) {inputs outputs} [concat $port_arcs::table_slews $port_arcs::between_slews]
} message]} {
  puts "Error: $message"
  exit 1
}
