# Deliberate test bug: a hold miss planted on one scan hop between two
# registers that each sit behind a clock gate (the fault gated_hop_hold of the
# sign-off configuration). It runs on a copy of the project, on the final
# database, at FF with extracted parasitics and the flow's constraints, which
# leave scan_en free. The hops are taken from the worst hold paths, those
# through delay cells first. On each in turn the launching scan flop goes to
# SLVT, each delay cell to the SLVT buffer of its width and the capturing flop
# to RVT, until one hop misses hold by 5 ps or more. That database is written
# over the final one, with the routing as it was, so it serves timing only. No
# such hop is an error.
source [file join [file dirname [info script]] .. .. flow scripts corner_session.tcl]
source [file join [file dirname [info script]] .. .. flow scripts clock_branches.tcl]

set db [ord::get_db]

# A delay cell becomes the SLVT buffer of its own width (HB2xp67 to BUFx2,
# HB3xp67 to BUFx3, HB4xp67 to BUFx4), and any other cell its SLVT flavour.
proc fast_master { inst } {
  set name [[$inst getMaster] getName]
  set name [string map {HB2xp67 BUFx2 HB3xp67 BUFx3 HB4xp67 BUFx4} $name]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name {_ASAP7_75t_SL} fast]} {
    return NULL
  }
  set master [[ord::get_db] findMaster $fast]
  if {$master eq "NULL" || $master eq [$inst getMaster]} {
    return NULL
  }
  return $master
}

proc hold_slack { pin } {
  set paths [find_timing_paths -path_delay min -to $pin]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set planted ""
set tried 0
# The path ends go stale once a cell is swapped, so endpoints and slacks are
# taken first.
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 4000 -endpoint_path_count 1 -slack_max 40] {
  lappend endpoints [get_property $path endpoint] [get_property $path slack]
}
set candidates {}
foreach {pin before} $endpoints {
  set pin_name [get_full_name $pin]
  if {![string match */SI $pin_name]} {
    continue
  }
  set capture [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![string match SDFH* [[$capture getMaster] getName]]} {
    continue
  }
  # The launching scan flop, through the buffers and delay cells of the hop.
  set cells {}
  set net [[$capture findITerm SI] getNet]
  set launch NULL
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      set launch $cell
      break
    }
    if {![is_buffer $cell]} {
      break
    }
    lappend cells $cell
    set net [[$cell findITerm A] getNet]
  }
  if {$launch eq "NULL"} {
    continue
  }
  set launch_branch [clock_branch $launch]
  set capture_branch [clock_branch $capture]
  if {$launch_branch in {free undriven} || $capture_branch in {free undriven}} {
    continue
  }
  lappend candidates [list [llength $cells] $before $pin $pin_name $launch $launch_branch $capture $capture_branch $cells]
}

# Hops through delay cells first, since swapping those gains the most.
set candidates [lsort -index 0 -integer -decreasing [lsort -index 1 -real $candidates]]
foreach candidate $candidates {
  lassign $candidate - before pin pin_name launch launch_branch capture capture_branch cells
  incr tried
  set swapped {}
  foreach inst [concat [list $launch] $cells] {
    set master [fast_master $inst]
    if {$master ne "NULL"} {
      lappend swapped $inst [$inst getMaster]
      $inst swapMaster $master
    }
  }
  set rvt [$db findMaster [regsub {_ASAP7_75t_(L|R|SL)$} [[$capture getMaster] getName] {_ASAP7_75t_R}]]
  if {$rvt ne "NULL" && $rvt ne [$capture getMaster]} {
    lappend swapped $capture [$capture getMaster]
    $capture swapMaster $rvt
  }
  set after [hold_slack $pin]
  if {$after ne "" && $after <= -5.0} {
    set planted $pin_name
    puts [format "GATED HOP HOLD planted at %s (launch %s behind %s, capture behind %s, %d cells swapped): hold %.1f ps before, %.1f ps after" \
      $pin_name [$launch getName] $launch_branch $capture_branch [expr {[llength $swapped] / 2}] $before $after]
    break
  }
  foreach {inst master} $swapped {
    $inst swapMaster $master
  }
  if {$tried >= 2000} {
    break
  }
}
if {$planted eq ""} {
  puts "GATED HOP HOLD not planted: none of $tried gated hops missed hold by 5 ps"
  exit 1
}
write_db $::env(RESULTS_DIR)/$::env(STAGE).odb
