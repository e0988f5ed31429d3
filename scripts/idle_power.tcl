# LIBRARIES
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# DESIGN
set from_db [expr {[info exists ::env(POWER_ODB)] && $::env(POWER_ODB) ne ""}]
if {$from_db} {
  read_db $::env(POWER_ODB)
} else {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(POWER_NETLIST)
  link_design acl_slice
}
read_sdc $::env(POWER_SDC)

# Cells without a Liberty view would draw no power and pass unseen. Fill, tap
# and decap cells have no signal pins and are skipped.
set counted 0
set missing {}
foreach cell [get_cells *] {
  if {[llength [get_pins -quiet -of_objects $cell]] == 0} {
    continue
  }
  incr counted
  if {[llength [get_lib_cells -quiet -of_objects $cell]] == 0} {
    lappend missing [get_full_name $cell]
  }
}
puts "POWER cells $counted without_liberty [llength $missing] [lrange $missing 0 4]"

# PARASITICS
proc all_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
      return 0
    }
  }
  return 1
}

# An extracted database has its clock tree, so its clocks are propagated and
# every clock pin takes the slew of its own tree.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
  puts "POWER parasitics spef"
} elseif {$from_db && [all_placed]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics placement"
} else {
  puts "POWER parasitics none"
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# report_activity_annotation counts the pins that the VCD names, not the
# activity that report_power then uses, so the origin of each pin's activity
# is counted as well. The clock trunk ahead of the clock gates keeps the
# activity of its SDC clock (origin clock).
set origins [dict create]
set without_vcd {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] in {power ground}} {
    continue
  }
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {$origin ni {vcd clock} && [llength $without_vcd] < 5} {
    lappend without_vcd [get_full_name $pin]
  }
}
dict for {origin count} $origins {
  puts "POWER origin $origin $count"
}
puts "POWER without_vcd [join $without_vcd { }]"

# POWER
report_power -digits 6
