set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc port_names { pattern } {
  return [lmap port [get_ports $pattern] { get_full_name $port }]
}

proc span { low high } {
  return [format "%.3f-%.3f" $low $high]
}

# CENTRAL CHANNEL
# Key and result pins stay level with the channel between the north and
# south SRAMs, where the key pipeline and the merge sit.
set channel_bottom 0.0
set channel_top $die_height
set covered [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  if {$bottom < $die_height / 2} {
    set channel_bottom [expr {max($channel_bottom, $top)}]
  } else {
    set channel_top [expr {min($channel_top, $bottom)}]
  }

  # No pin over an SRAM that touches an edge, since the macro blocks M1 to M4
  # and its own pins lie along one side.
  set reach 5.0
  if {$top > $die_height - $reach} {
    dict lappend covered top [list $left $right]
  }
  if {$bottom < $reach} {
    dict lappend covered bottom [list $left $right]
  }
  if {$left < $reach} {
    dict lappend covered left [list $bottom $top]
  }
  if {$right > $die_width - $reach} {
    dict lappend covered right [list $bottom $top]
  }
}

# Abutting SRAMs leave gaps of a few nanometres between their spans. A pin in
# such a gap has no row within reach, so its buffer was legalized up to 37 um
# away. Spans closer than 5 um to each other or to a corner are merged before
# they are excluded, and the gaps that remain are the channels between SRAMs.
set exclusions {}
set channels [dict create]
dict for {side spans} $covered {
  set length [expr {$side in {top bottom} ? $die_width : $die_height}]
  set merged {}
  foreach item [lsort -real -index 0 $spans] {
    lassign $item low high
    if {$low < $reach} {
      set low 0.0
    }
    if {$high > $length - $reach} {
      set high $length
    }
    if {[llength $merged] && $low - [lindex $merged end 1] < $reach} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  foreach item $merged {
    lappend exclusions -exclude $side:[span {*}$item]
  }
  for {set index 1} {$index < [llength $merged]} {incr index} {
    dict lappend channels $side [list [lindex $merged [expr {$index - 1}] 1] [lindex $merged $index 0]]
  }
}
set channel [span [expr {$channel_bottom + 2.0}] [expr {$channel_top - 2.0}]]
set ::env(PLACE_PINS_ARGS) $exclusions

# CORE CLOCK
# core_clk enters at the middle of the west edge, on an M4 track.
set track_offset 0.012
set track_pitch 0.048
set clock_y [expr {$track_offset + $track_pitch * round(($die_height / 2 - $track_offset) / $track_pitch)}]
place_pin -pin_name core_clk -layer M4 -location [list 0 $clock_y] -pin_size {0.240 0.024} \
  -force_to_die_boundary

# SIDES
set_io_pin_constraint -region left:$channel -pin_names [port_names {key_* core_rst_n}]
set_io_pin_constraint -region right:$channel -pin_names [port_names result_*]
set_io_pin_constraint -region top:[span 0 [expr {$die_width / 4}]] \
  -pin_names [port_names {ring_clk ring_rst_n ring_in_*}]
set_io_pin_constraint -region top:[span [expr {$die_width * 3 / 4}] $die_width] \
  -pin_names [port_names ring_out_*]

# SCAN
# The scan pins share the south channel between SRAMs that lies nearest to
# the middle of the die, so that their buffers sit on rows at the pins.
set scan_channel ""
foreach item [dict get $channels bottom] {
  lassign $item low high
  set distance [expr {abs(($low + $high) / 2 - $die_width / 2)}]
  if {$scan_channel eq "" || $distance < $best} {
    set scan_channel $item
    set best $distance
  }
}
lassign $scan_channel low high
set_io_pin_constraint -region bottom:[span [expr {$low + 2.0}] [expr {$high - 2.0}]] -pin_names [port_names scan_*]
