# ECO on the routed database, a stage of its own between routing and the final
# stage. It reads the routed and filled database as routing left it
# (5_route_routed.odb) with its extracted parasitics, and repairs what sign-off
# finds there and the flow's estimates did not: the slew and capacitance
# limits (repair_design) and hold at both corners (repair_timing -hold). Only
# new and resized cells move; the nets whose pins changed lose their wires and
# are routed again. It writes 5_route.odb, which the final stage reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The parasitics come from flow/scripts/eco_extract.tcl, run in a session of
# its own before this one.
read_spef $::env(RESULTS_DIR)/5_route_routed.spef

proc report_state {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

report_state "before repair"

# What each instance is and where each net goes before the repair.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# Filler cells leave room for the new cells and come back afterwards. Every
# other cell is locked, so that only new cells move in legalization.
remove_fillers
# Global routing follows the edits from here, so that only the changed nets
# get new guides.
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# CLOCK SINK SLEW
# Sign-off holds every clock pin of a register or SRAM to 60 ps at the typical
# corner. A few ring_clk leaf nets reach registers spread over some tens of um
# with a long wire, and their far sinks see up to 110 ps. Each clock net with a
# sink over the limit at the slow corner gets a buffer beside each group of its
# sinks (those within 12 um of the group's first sink), which then
# drives that group over a short wire.
proc split_slow_clock_nets {limit_ps group_um cell} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  foreach pin [get_pins -hierarchical */clk] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set added 0
  foreach net_name [dict keys $nets] {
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

# REPAIR
# Clock sinks over 60 ps at the slow corner are the same as those over sign-off's
# 60 ps at the typical corner on this block, since wire, not the drivers, sets
# their slew.
split_slow_clock_nets 60.0 12.0 BUFx8_ASAP7_75t_$::env(PRIMARY_VT_TAG)

# The margins leave room for the difference between this extraction and
# sign-off's, which sets its own via resistances.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# LEGALIZATION
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $name
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 980 "ECO cells new or resized: [llength $changed]"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_placement -verbose

# ROUTING
# A net is routed again when its pins changed or it reaches a changed cell.
set changed_set [dict create]
foreach name $changed {
  dict set changed_set $name 1
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_set [[$iterm getInst] getName]]} {
        set redo 1
        break
      }
    }
  }
  if {$redo} {
    lappend touched $net
  }
}
utl::info FLW 981 "ECO nets routed again: [llength $touched]"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 982 "ECO routing left unrouted nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
