# ECO on the routed database, a stage of its own between routing and the final
# stage. It reads the routed and filled database as routing left it
# (5_route_routed.odb) with its extracted parasitics, and repairs what sign-off
# finds there and the flow's estimates did not: the slew and capacitance
# limits (repair_design) and hold at both corners (repair_timing -hold). Only
# new and resized cells move; the nets whose pins changed lose their wires and
# are routed again, and where that routing stops,
# flow/scripts/eco_route_again.sh routes them again in sessions of their own.
# Where nothing needs new cells, it keeps the hold margin by threshold voltage
# alone. It writes 5_route.odb, which the final stage reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
file delete -force $::env(RESULTS_DIR)/5_4_eco_placed.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The flow's stages bar these cells themselves, and a script of our own must
# too. Without the list the sixth run's ECO mended hold at the key ports with
# HB4xp67 delay cells of 237 ps at SS, and the worst setup at SS fell from
# +131.4 to +68.4 ps.
set_dont_use $::env(DONT_USE_CELLS)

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

# NOTHING TO REPAIR
# Any detailed routing passes over the whole block, which takes the better
# part of an hour, so the ECO changes the database only where the extraction
# breaks a sign-off limit: setup or hold below zero, a slew or capacitance
# over its limit, or a clock pin over 60 ps at the slow corner. The slew and
# capacitance margins below apply only once there is something to repair; the
# hold margin is kept by threshold voltage, which needs no routing.
source [file join [file dirname [info script]] clock_sink_buffers.tcl]
source [file join [file dirname [info script]] dpl_window.tcl]
proc eco_misses {} {
  return [dict create \
    setup [expr {[sta::worst_slack -max] < 0}] \
    hold [expr {[sta::worst_slack -min] < 0}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    clock_pin_slew [llength [slow_clock_nets 60.0]]]
}

# HOLD MARGIN BY THRESHOLD VOLTAGE
# Flat timing of the chip with several copies of the block can read hold inside
# the block 4 to 6 ps worse than the block timed alone, so the block keeps
# ECO_HOLD_MARGIN of hold. The ninth run's extraction had three scan hops in
# engine 6 between +3.5 and +4.8 ps at FF, each launched by an LVT register
# and met through four hold buffers. A register's slower flavour has the same
# layout and delays only the paths that it launches, so each register that
# launches a hold path below the margin goes one step slower (SLVT to LVT, LVT
# to RVT), with the routing as it stands. The swaps stand only if setup stays
# met, hold gets no worse and no sign-off miss appears; otherwise all are
# undone. On the ninth run's database the three swaps took the worst hold in
# this session from +3.8 to +6.1 ps, and at FF in a session of its own from
# +3.5 to +7.5 ps, while setup at SS stayed at +141.0 ps.
proc barred_master {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The buffer at each input pin is dont_touch, to keep it where the floorplan
# put it. Its slower flavour has the same footprint and pins, so a hold path
# from the port swaps it like a register.
proc swap_master {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}

proc hold_margin_swaps {margin} {
  set setup_before [sta::worst_slack -max]
  set hold_before [sta::worst_slack -min]
  set swapped [dict create]
  set left {}
  for {set round 1} {$round <= 3} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_full_name [get_property $path endpoint]]
      if {[catch {get_cells -of_objects $start} cell] || [llength $cell] != 1} {
        lappend left "$end from [get_full_name $start]"
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set master_name [[$inst getMaster] getName]
      if {[dict exists $swapped [$inst getName]]} {
        continue
      }
      if {![regsub {_75t_SL$} $master_name {_75t_L} slower]
          && ![regsub {_75t_L$} $master_name {_75t_R} slower]} {
        lappend left "$end from [$inst getName] ($master_name)"
        continue
      }
      # The registers are scan flops, which the don't-use list bars only so
      # that the flow's own repairs add none. A flavour of a barred cell is
      # taken; a barred flavour of a free cell is not.
      set master [[ord::get_db] findMaster $slower]
      if {([barred_master $slower] && ![barred_master $master_name]) || $master eq "NULL"} {
        lappend left "$end from [$inst getName] ($master_name)"
        continue
      }
      swap_master $inst $master
      dict set swapped [$inst getName] [list $master_name $slower \
        [format "%s at %.1f ps" $end [get_property $path slack]]]
      incr count
    }
    if {$count == 0} {
      break
    }
  }
  set misses [eco_misses]
  set setup_after [sta::worst_slack -max]
  set hold_after [sta::worst_slack -min]
  if {[dict size $swapped] > 0
      && ($setup_after < 0 || $hold_after < $hold_before
          || [tcl::mathop::+ {*}[dict values $misses]] > 0)} {
    dict for {name change} $swapped {
      swap_master [[ord::get_db_block] findInst $name] [[ord::get_db] findMaster [lindex $change 0]]
    }
    utl::warn FLW 974 "ECO undid [dict size $swapped] hold margin swaps (setup [format %.1f $setup_after] ps, hold [format %.1f $hold_after] ps, misses $misses)."
    return [dict create]
  }
  dict for {name change} $swapped {
    lassign $change from to reason
    utl::info FLW 976 "ECO hold margin: $name $from to $to, for $reason"
  }
  foreach item [lsort -unique $left] {
    utl::warn FLW 975 "ECO hold margin: no slower flavour for $item"
  }
  utl::info FLW 973 "ECO hold margin of $margin ps: [dict size $swapped] swaps, setup [format %.1f $setup_before] to [format %.1f $setup_after] ps, hold [format %.1f $hold_before] to [format %.1f $hold_after] ps"
  return $swapped
}

set misses [eco_misses]
utl::info FLW 986 "ECO misses on the extracted database: $misses"
if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
  if {[dict size [hold_margin_swaps $::env(ECO_HOLD_MARGIN)]] > 0} {
    report_state "after the hold margin swaps"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    utl::info FLW 984 "ECO found no sign-off miss and kept the hold margin by threshold voltage alone."
  } else {
    file copy -force $::env(RESULTS_DIR)/5_route_routed.odb $::env(RESULTS_DIR)/5_route.odb
    utl::info FLW 984 "ECO found nothing to repair, 5_route.odb is the routed database."
  }
  exit
}

# SMALL HOLD MISSES BY THRESHOLD VOLTAGE
# The first release 1.5 run's extraction missed hold by 2.4 ps at one endpoint
# and nothing else. The repair below took 51 hold buffers and 5 other buffers,
# and their routing ran for over an hour and then stopped on DRT-1231. Where
# hold is the only miss and lies within the hold margin, the launching
# registers first go one flavour slower as for the margin. The swaps stand only
# where no miss is left, setup stays met and hold gets no worse.
if {[dict get $misses hold] && [sta::worst_slack -min] > -$::env(ECO_HOLD_MARGIN)
    && [tcl::mathop::+ {*}[dict values $misses]] == 1} {
  if {[dict size [hold_margin_swaps $::env(ECO_HOLD_MARGIN)]] > 0} {
    report_state "after the hold margin swaps"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    utl::info FLW 984 "ECO mended hold by threshold voltage alone."
    exit
  }
}

# SLEW MISSES BY THRESHOLD VOLTAGE
# The ninth run's extraction put two data pins 1 and 2 ps over the 320 ps
# limit, and the repair below then took 12 cells whose routing over the whole
# block had not converged after an hour. A driver's SLVT flavour has the same
# layout, so swapping it mends a small slew miss with the routing as it
# stands. The misses are counted again afterwards, and any that remain go to
# the full repair.
proc slew_violator_pins {} {
  set pins {}
  with_output_to_variable report {report_check_types -max_slew -violators}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

if {[dict get $misses slew] > 0 && [dict get $misses slew] <= 20
    && [tcl::mathop::+ {*}[dict values $misses]] == [dict get $misses slew]} {
  set swapped {}
  foreach pin_name [slew_violator_pins] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master_name [[$inst getMaster] getName]
    if {![regsub {_75t_(R|L)$} $master_name {_75t_SL} slvt_name]} {
      continue
    }
    set slvt [[ord::get_db] findMaster $slvt_name]
    # As in the hold margin swaps, a flavour of a barred cell is taken and a
    # barred flavour of a free cell is not. Hold repair's delay cells
    # (HB?xp67) are barred by the don't-use list and have the weakest drive:
    # on the second release 1.3 run's extraction an HB4xp67 drove 11.8 fF
    # with a 285 ps edge at SS. Their SLVT flavour was refused before, which
    # left a slew miss behind such a cell to the repair with new cells.
    if {([barred_master $slvt_name] && ![barred_master $master_name]) || $slvt eq "NULL"
        || [dict exists $swapped [$inst getName]]} {
      continue
    }
    $inst swapMaster $slvt
    dict set swapped [$inst getName] "$master_name $slvt_name for $pin_name"
  }
  dict for {name change} $swapped {
    utl::info FLW 979 "ECO swapped $name: $change"
  }
  set misses [eco_misses]
  utl::info FLW 978 "ECO misses after [dict size $swapped] threshold voltage swaps: $misses"
  report_state "after the swaps"
  if {[dict size $swapped] > 0 && [tcl::mathop::+ {*}[dict values $misses]] == 0} {
    if {[dict size [hold_margin_swaps $::env(ECO_HOLD_MARGIN)]] > 0} {
      report_state "after the hold margin swaps"
    }
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    utl::info FLW 977 "ECO mended the misses by threshold voltage alone, with the routing as it stands."
    exit
  }
}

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
# corner. Clock sinks over 60 ps at the slow corner are the same as those over
# sign-off's 60 ps at the typical corner on this block, since wire, not the
# drivers, sets their slew.
split_slow_clock_nets 60.0 12.0 BUFx8_ASAP7_75t_$::env(PRIMARY_VT_TAG)

# REPAIR
# This extraction and sign-off's gave the same worst hold at FF within 0.1 ps
# on the sixth run's database, so the ECO keeps a hold margin of its own,
# far below the flow's, which covers the global-route estimate.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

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
# The legalized database with its new guides is kept, so that routing can run
# again from it in a session of its own (flow/scripts/eco_route.tcl).
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
source [file join [file dirname [info script]] eco_route_common.tcl]
eco_detailed_route
