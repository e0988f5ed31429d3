namespace eval port_arcs {
  variable clocks {core_clk ring_clk}
  # Every data input is measured behind the chip driver that the port budgets
  # require, with these transitions at its input A (ps), or with them at the
  # port itself where the driver is empty. They are the kit's own axis, which
  # ends at its 320 ps slew limit.
  variable driver BUFx2_ASAP7_75t_R
  variable driver_pin Y
  variable table_slews {5 10 20 40 80 160 320}
  # Transitions between them at which the check holds the interpolation
  variable between_slews {30 120 240}
  # Global derates of the constraints, which the timer also puts on the driver
  variable derates [dict create early 1.0 late 1.0]
}

# The constraints are read with set_driving_cell left out. The chip puts its
# own drivers on the ports, and a timing model written with them counts the
# clock port's driver into every arc.
proc port_arcs::read_constraints { files } {
  rename ::set_driving_cell ::port_arcs::kept_set_driving_cell
  proc ::set_driving_cell { args } {}
  rename ::set_timing_derate ::port_arcs::kept_set_timing_derate
  proc ::set_timing_derate { args } {
    ::port_arcs::kept_set_timing_derate {*}$args
    ::port_arcs::note_derate $args
  }
  set failed [catch {
    foreach file $files {
      read_sdc $file
    }
  } message options]
  rename ::set_driving_cell {}
  rename ::port_arcs::kept_set_driving_cell ::set_driving_cell
  rename ::set_timing_derate {}
  rename ::port_arcs::kept_set_timing_derate ::set_timing_derate
  if {$failed} {
    return -options $options $message
  }
}

# A derate on every cell delay, without objects, reaches the port driver too.
proc port_arcs::note_derate { arguments } {
  variable derates
  set words [lsearch -all -inline -not -glob $arguments -*]
  if {[llength $words] != 1 || "-cell_check" in $arguments || "-clock" in $arguments
      || ("-net_delay" in $arguments && "-cell_delay" ni $arguments)} {
    return
  }
  foreach side {early late} {
    if {"-$side" in $arguments} {
      dict set derates $side [lindex $words 0]
    }
  }
}

proc port_arcs::ps { seconds } {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc port_arcs::data_ports { direction } {
  variable clocks
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq $direction && $name ni $clocks} {
      lappend ports $name
    }
  }
  return [lsort -dictionary $ports]
}

# Register pins with a check that the port reaches on the clock, late or
# early. A path that ends on set_max_delay, as from the resets, is left out.
proc port_arcs::check_pins { port clock } {
  set pins {}
  foreach side {max min} {
    set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_check]} {
        lappend pins [$end pin]
      }
    }
  }
  return [lsort -unique $pins]
}

# The worst check of the clock from the port. The search goes to the port's
# own register pins, because a search to the clock walks every endpoint of
# the block and took 50 ms a call.
proc port_arcs::check_end { port transition clock side pins } {
  set ends [find_timing_paths -${transition}_from [get_ports $port] -to $pins \
    -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_check] && [$end target_clk] eq [get_clocks $clock]} {
      return $end
    }
  }
  return ""
}

# INPUTS
# Setup and hold against the clock at its port, as a timing model states
# them: with the input changing at the clock edge, setup is the data delay
# less the capture clock latency plus the register's setup time, and hold
# the reverse. The derates of the constraints apply. Each input is driven by
# the chip driver with every transition of slews at the driver's input, set
# on all data inputs at once, since no input's paths depend on another
# input's edge. The timer adds the driver's delay into the port's wire less
# its delay into no load, so the values count from the driver's input with
# that zero-load delay taken off.
proc port_arcs::write_inputs { handle slews } {
  variable clocks
  variable driver
  variable driver_pin
  set inputs [data_ports input]
  foreach clock $clocks {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $inputs]
    set reached [dict create]
    foreach port $inputs {
      dict set reached $port [check_pins $port $clock]
    }
    foreach slew $slews {
      if {$driver eq ""} {
        set_input_transition $slew [get_ports $inputs]
      } else {
        set_driving_cell -lib_cell $driver -pin $driver_pin -input_transition_rise $slew \
          -input_transition_fall $slew [get_ports $inputs]
      }
      foreach port $inputs {
        set pins [dict get $reached $port]
        foreach transition {rise fall} {
          foreach {arc side} {setup max hold min} {
            set end [expr {[llength $pins] ? [check_end $port $transition $clock $side $pins] : ""}]
            if {$end eq ""} {
              set value none
            } elseif {$arc eq "setup"} {
              set value [ps [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]]
            } else {
              set value [ps [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]]
            }
            puts $handle "$port\t$arc\t$clock\t$transition\t$slew\t$value"
          }
        }
      }
    }
  }
}

# OUTPUTS
# Arrival at the output port after the clock edge at the clock port, late
# and early, at the loads of the constraints.
proc port_arcs::write_outputs { handle } {
  variable clocks
  set outputs [data_ports output]
  foreach clock $clocks {
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $outputs]
    foreach port $outputs {
      foreach transition {rise fall} {
        foreach {arc side} {clock_to_output max clock_to_output_early min} {
          set ends [find_timing_paths -from [get_clocks $clock] -${transition}_to [get_ports $port] \
            -path_delay $side -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends] == 0} {
            set value none
          } else {
            set value [ps [[lindex $ends 0] data_arrival_time]]
          }
          puts $handle "$port\t$arc\t$clock\t$transition\t-\t$value"
        }
      }
    }
  }
}

# Rows of port, arc, clock, rise or fall, the input transition in ps (- for
# outputs) and the value in ps, or "none" where the port reaches no register
# of that clock.
proc port_arcs::write { path kinds {slews {}} } {
  set handle [open $path w]
  puts $handle "port\tarc\tclock\ttransition\tslew\tps"
  foreach kind $kinds {
    if {$kind eq "inputs"} {
      write_inputs $handle $slews
    } else {
      write_$kind $handle
    }
  }
  close $handle
}

# CLOCK TO OUTPUT TABLES
# Clock to output and the slew at the port at each load of a model's table,
# for request rows of port, clock and loads in fF separated by commas. The
# paths list a file for each side (max, min): the latest paths for the late
# model, the earliest for the early one. A load set after the parasitics is
# timed wrongly until they are read again (20 fF gave the delay of 5 fF), so
# the output nets' parasitics are read again at each load.
proc port_arcs::write_tables { request port_spef paths } {
  set handle [open $request]
  set rows [lrange [split [string trim [read $handle]] "\n"] 1 end]
  close $handle
  set by_clock [dict create]
  foreach row $rows {
    lassign [split $row "\t"] port clock loads
    dict lappend by_clock $clock [list $port [split $loads ,]]
  }

  set handles [dict create]
  dict for {side path} $paths {
    dict set handles $side [open $path w]
    puts [dict get $handles $side] "port\tclock\ttransition\tload\tps\tslew"
  }
  dict for {clock entries} $by_clock {
    set_output_delay 0 -clock [get_clocks $clock] [get_ports [lmap entry $entries {lindex $entry 0}]]
    foreach load [lsort -real -unique [concat {*}[lmap entry $entries {lindex $entry 1}]]] {
      set loaded {}
      foreach entry $entries {
        if {$load in [lindex $entry 1]} {
          lappend loaded [lindex $entry 0]
        }
      }
      set_load $load [get_ports $loaded]
      read_spef $port_spef
      foreach port $loaded {
        foreach transition {rise fall} {
          dict for {side handle} $handles {
            set ends [find_timing_paths -from [get_clocks $clock] -${transition}_to [get_ports $port] \
              -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] == 0} {
              error "No $side path from $clock to $port."
            }
            set slew [get_property [get_ports $port] slew_${side}_$transition]
            puts $handle [join [list $port $clock $transition $load \
              [ps [[lindex $ends 0] data_arrival_time]] [format %.3f $slew]] "\t"]
          }
        }
      }
    }
  }
  dict for {side handle} $handles {
    close $handle
  }
}
