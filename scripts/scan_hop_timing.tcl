# Setup and hold at the scan input of every scan flop of the final database, at
# one corner, under the constraints in MODE_SDC (one or more files), with
# extracted parasitics and propagated clocks. Each SI pin counts as behind a
# clock gate or free by the nearest gate above its clock pin. The check fails
# where an SI pin has no setup or no hold check, where either slack is
# negative, and where the database has no scan flop.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source [file join [file dirname [info script]] .. flow scripts clock_branches.tcl]

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 980 "Load exactly one corner (CORNERS=slow or CORNERS=fast), not $::env(CORNERS)."
}
set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

# PARASITICS
# The kit has one set of extraction rules, which reach the timer only through
# a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final_$corner.spef
read_spef $out/6_final_$corner.spef

# CONSTRAINTS
# Read as sign-off reads them, with the tree built.
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# SCAN INPUTS
set counts [dict create gated 0 free 0 setup_untimed 0 hold_untimed 0]
set worst [dict create gated,setup INF gated,hold INF free,setup INF free,hold INF]
set untimed {}
set negative {}
set handle [open $out/scan_hops_$corner.tsv w]
puts $handle "pin\tbranch\tsetup_ps\thold_ps"
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set branch [clock_branch $inst]
  set kind [expr {$branch eq "free" ? "free" : "gated"}]
  dict incr counts $kind
  set pin "[$inst getName]/SI"
  set slacks {}
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property [get_pins $pin] $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      dict incr counts ${check}_untimed
      lappend untimed "$pin $check"
      lappend slacks untimed
      continue
    }
    lappend slacks [format %.1f $slack]
    if {$slack < 0} {
      lappend negative [format "%s %s %.1f ps" $pin $check $slack]
    }
    set key $kind,$check
    if {[dict get $worst $key] eq "INF" || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  puts $handle [join [concat [list $pin $branch] $slacks] "\t"]
}
close $handle

# VERDICT
set total [expr {[dict get $counts gated] + [dict get $counts free]}]
set figures {}
foreach key {gated,setup gated,hold free,setup free,hold} {
  set value [dict get $worst $key]
  lappend figures "[string map {, { }} $key] [expr {$value eq "INF" ? "none" : [format "%.1f ps" $value]}]"
}
puts [format "SCAN HOP TIMING %s: %d SI pins, %d behind a clock gate and %d free; untimed: %d setup, %d hold; worst %s" \
  $corner $total [dict get $counts gated] [dict get $counts free] \
  [dict get $counts setup_untimed] [dict get $counts hold_untimed] [join $figures {, }]]
foreach line [lrange $untimed 0 4] {
  puts "SCAN HOP TIMING untimed $line"
}
foreach line [lrange $negative 0 4] {
  puts "SCAN HOP TIMING negative $line"
}
if {$total == 0 || [llength $untimed] || [llength $negative]} {
  puts "SCAN HOP TIMING FAIL $corner: [llength $untimed] checks untimed, [llength $negative] negative"
  exit 1
}
puts "SCAN HOP TIMING PASS $corner"
