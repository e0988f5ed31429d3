# A few ring_clk leaf nets reach registers spread over some tens of um with a
# long wire, and their far sinks saw up to 110 ps at sign-off. Each clock net
# with a sink over the limit gets a buffer beside each group of its sinks
# (those within group_um of the group's first sink), which then drives that
# group over a short wire.
proc slow_clock_nets {limit_ps} {
  set nets [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $nets]
}

proc split_slow_clock_nets {limit_ps group_um cell} {
  set block [ord::get_db_block]
  set added 0
  foreach net_name [slow_clock_nets $limit_ps] {
    set net [get_nets $net_name]
    # Loads with their places, in um.
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      lappend loads [list $pin $x $y]
    }
    # Groups: each load joins the first group whose seed lies within reach.
    set groups {}
    foreach load $loads {
      lassign $load pin x y
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex $groups $g] sx sy members
        if {abs($x - $sx) + abs($y - $sy) <= $group_um} {
          lset groups $g [list $sx $sy [concat $members [list $load]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $load]]
      }
    }
    foreach group $groups {
      set members [lindex $group 2]
      set pins {}
      set cx 0.0
      set cy 0.0
      foreach member $members {
        lappend pins [lindex $member 0]
        set cx [expr {$cx + [lindex $member 1]}]
        set cy [expr {$cy + [lindex $member 2]}]
      }
      set cx [expr {$cx / [llength $members]}]
      set cy [expr {$cy / [llength $members]}]
      insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
        -location [list $cx $cy] -buffer_name eco_clkbuf -net_name eco_clknet
      incr added
    }
    utl::info FLW 983 [format "Clock net %s: %d sinks in %d groups, a buffer for each" \
      $net_name [llength $loads] [llength $groups]]
  }
  return $added
}
