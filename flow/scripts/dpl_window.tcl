# LEGALIZATION WINDOW
# The detailed placer looks for a free site within 500 sites (27 um) and 100
# rows of a cell by default. The SRAM pairs are 66.5 um wide and reach the
# north edge, where the ring ports sit, so a buffer that repair puts on a
# ring input above a pair can lie further than that from the nearest free
# site. On the eighth run repair_design put wire24485 (ring_in_data[18]) at
# x 83.7 um on the north edge above engines 1 and 2, and the global-route
# stage stopped with DPL-0036; with this window it went to x 55.7 um, in the
# channel. A cell that the default window places lands where it did before,
# because the search stops at the nearest free site either way.
# The flow's own scripts call detailed_placement without a window, so the
# command is wrapped once for the session.
if {[info commands ::dpl_window_detailed_placement] eq ""} {
  rename ::detailed_placement ::dpl_window_detailed_placement
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement {1500 300}
    }
    uplevel 1 [list ::dpl_window_detailed_placement {*}$args]
  }
}
