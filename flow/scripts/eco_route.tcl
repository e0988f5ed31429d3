# Detailed routing of the ECO again, in a session of its own, from the
# legalized database that flow/scripts/eco.tcl kept (5_4_eco_placed.odb).
# On a routed block the ECO's detailed_route can stop with DRT-1231 on a pin
# of a net that the ECO did not touch: the second release 1.3 run stopped so
# on write_data[108]'s SE pin. The nets of the pins listed in ECO_ROUTE_PINS
# (one instance/pin or port a line, as the router names them) lose their
# wires and are routed again with the changed nets from their guides. With
# ECO_ROUTE_ALL=1 every signal net loses its wires and keeps its guide.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
set block [ord::get_db_block]

set nets {}
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) eq "1"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
} else {
  set stream [open $::env(ECO_ROUTE_PINS)]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  if {[llength $lines] == 0} {
    utl::error FLW 991 "ECO routing again: no pins in $::env(ECO_ROUTE_PINS)."
  }
  foreach pin $lines {
    set slash [string last / $pin]
    if {$slash < 0} {
      set term [$block findBTerm $pin]
    } else {
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 992 "ECO routing again: no instance for pin $pin."
      }
      set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      utl::error FLW 993 "ECO routing again: no net on pin $pin."
    }
    lappend nets [$term getNet]
  }
}
set nets [lsort -unique $nets]
set destroyed 0
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 994 "ECO routing again: [llength $nets] nets, $destroyed wires destroyed."
source [file join [file dirname [info script]] eco_route_common.tcl]
eco_detailed_route
