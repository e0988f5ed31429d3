source [file join [file dirname [info script]] corner_session.tcl]

# SLACK
set report $::env(REPORT)
set handle [open $report w]
puts $handle "stage $::env(STAGE), corner $::env(CORNERS), parasitics from $parasitics"
close $handle
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -5 $report]

# VERDICT
# The corner fails on negative setup or hold slack, and where the timer finds
# no path to judge.
set verdict PASS
set figures {}
foreach {check side} {setup -max hold -min} {
  set slack [sta::worst_slack $side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    set verdict FAIL
    lappend figures "$check no path"
  } else {
    if {$slack < 0} {
      set verdict FAIL
    }
    lappend figures [format "%s %.1f ps" $check $slack]
  }
}
set line "CORNER TIMING $verdict: stage $::env(STAGE), corner $corner, [join $figures {, }]"
set handle [open $report a]
puts $handle $line
close $handle
puts $line
if {$verdict ne "PASS"} {
  exit 1
}
