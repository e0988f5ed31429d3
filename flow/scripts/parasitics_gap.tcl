# Hold slack of every endpoint and the wire capacitance of every net at one
# corner, from the flow's global-route estimate (a globally routed stage) or
# from an extraction read as SPEF (PARASITICS_SPEF), so that scripts/gap_report.py
# can set the two side by side by endpoint class. The netlist of both stages must be the same:
# 5_1_grt against 5_route_routed, which detailed routing only wires.
source $::env(SCRIPTS_DIR)/load.tcl
# The routed database keeps routing's constraints (5_route.sdc).
set sdc [expr {[info exists ::env(STAGE_SDC)] ? $::env(STAGE_SDC) : "$::env(STAGE).sdc"}]
load_design $::env(STAGE).odb $sdc
set_propagated_clock [all_clocks]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 971 "Load exactly one corner, not $::env(CORNERS)."
}
set corner [lindex $::env(CORNERS) 0]
set out $::env(GAP_OUT)
file mkdir [file dirname $out]

if {[info exists ::env(PARASITICS_SPEF)] && $::env(PARASITICS_SPEF) ne ""} {
  read_spef $::env(PARASITICS_SPEF)
  set source "spef $::env(PARASITICS_SPEF)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set source "global route"
} else {
  utl::error FLW 970 "No global routes in $::env(STAGE) and no PARASITICS_SPEF given."
}

# ENDPOINTS
# Every endpoint whose hold slack lies under 100 ps.
set handle [open $out.endpoints.txt w]
puts $handle "# stage $::env(STAGE), corner $corner, parasitics from $source"
close $handle
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 100 -format end -digits 2 >> $out.endpoints.txt

# NETS
set sta_corner [sta::cmd_scene]
set handle [open $out.nets.tsv w]
puts $handle "net\tdriver\tfanout\twire_ff\tpin_ff"
foreach net [get_nets -hierarchical *] {
  set driver ""
  set fanout 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $pin]
    } else {
      incr fanout
    }
  }
  puts $handle [format "%s\t%s\t%d\t%.3f\t%.3f" [get_full_name $net] $driver $fanout \
    [expr {1e15 * [$net wire_capacitance $sta_corner max]}] [expr {1e15 * [$net pin_capacitance $sta_corner max]}]]
}
close $handle
puts "GAP written: $out.endpoints.txt $out.nets.tsv ($source)"

# ENDPOINT CLASSES
# A scan input is classed by its launching flop: on the same leaf net, in
# the same clock branch (nearest clock gate), or across.
source [file join [file dirname [info script]] clock_branches.tcl]

set handle [open $out.classes.tsv w]
puts $handle "endpoint\tclass"
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        puts $handle "[$inst getName]/[[$iterm getMTerm] getName]\tsram"
      }
    }
    continue
  }
  if {![[$inst getMaster] isSequential] && ![string match ICG* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SI}} {
      puts $handle "[$inst getName]/$pin\tregister"
    }
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set class [dict get {leaf scan_leaf branch scan_branch across scan_across_branches none scan_across_branches} \
    [scan_hop_class $inst]]
  puts $handle "[$inst getName]/SI\t$class"
}
close $handle

# PATHS
# The full hold path, clocks expanded, to each endpoint named in GAP_PATHS.
if {[info exists ::env(GAP_PATHS)]} {
  foreach endpoint $::env(GAP_PATHS) {
    report_checks -path_delay min -to [get_pins $endpoint] -format full_clock_expanded \
      -fields {cap slew fanout} -digits 2 >> $out.paths.txt
  }
}
