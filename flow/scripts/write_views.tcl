source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. .. scripts port_arcs.tcl]

# Each corner is written in a session of its own. With several corners
# loaded, the fast model takes the slow clock-to-output of the SRAMs and would
# hide hold misses at the chip level.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 970 "Load exactly one corner (CORNERS=slow or CORNERS=fast), not $::env(CORNERS)."
}
set view_corner [lindex $::env(CORNERS) 0]
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
file mkdir $views $work

# LIBRARIES AND DATABASE
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same
# values. The timer reads the extraction only through a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $views/acl_slice_$view_corner.spef
write_spef $spef
read_spef $spef

# CONSTRAINTS
# The flow's constraints time both modes at once, with scan_en free, so the
# model keeps the scan ports' arcs beside the functional ones.
port_arcs::read_constraints $::env(VIEWS_SDC)

# Further constraints are read as they stand, drivers included.
if {[info exists ::env(VIEWS_EXTRA_SDC)]} {
  foreach sdc $::env(VIEWS_EXTRA_SDC) {
    read_sdc $sdc
  }
}
set_propagated_clock [all_clocks]

# TIMING MODEL
# The model is written before any other timing in the session. Written after
# other timing, its clock-to-output values came out 17 ps higher at the slow
# corner.
set raw $work/acl_slice_${view_corner}_raw.lib
write_timing_model -scene $view_corner $raw

# MEAN CLOCK ARRIVAL
# The hand-off constraints give the port budgets against the clock ports,
# moved by the mean arrival at the registers that the sign-off constraints
# count from, with each mode's case analysis as the mode's constraints set it.
set handle [open $work/clock_arrival_$view_corner.tsv w]
puts $handle "mode\tclock\tps"
foreach mode {func shift} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    source [file join [file dirname [info script]] .. .. constraints shift_case.sdc]
  }
  foreach clock {core_clk ring_clk} {
    puts $handle [format "%s\t%s\t%.1f" $mode $clock [mean_clock_arrival $clock]]
  }
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  } else {
    unset_case_analysis $scan_select_pins
    unset_case_analysis $sram_enable_pins
  }
}
close $handle

# SETUP AND HOLD WITH DERATES
# write_timing_model sets the derates aside while it measures, so its setup
# and hold values lack the block's own OCV, which made them up to 36 ps
# optimistic at the slow corner. They are measured here with the derates, at
# each transition of the kit's axis set at the data input ports themselves.
# Each input drives one buffer at its pin, so the pin is under 5 fF and its
# wire short, and the chip's timer gives the model pin the edge that the flat
# block sees. The tables then hold for any driver, read at its own edge, and
# the straight ring hop's slow edge falls inside them.
set port_arcs::driver ""
port_arcs::write $work/checks_$view_corner.tsv inputs $port_arcs::table_slews

# CLOCK TO OUTPUT WITHOUT DERATES
# write_timing_model puts the output wire's capacitance on the model pin and
# leaves out the wire's resistance, which cost up to 25 ps at the slow corner
# and 30 ps at the fast one on the long scan_out wires. Each table is measured
# here at its own loads on the output port, and the model pin then carries no
# capacitance. It stays nominal, and the chip's derates scale it as they
# scale any cell arc. The latest paths give the late model and the earliest
# the early model, which the chip reads for hold.
set model_checks [file join [file dirname [info script]] model_checks.py]
exec python3 $model_checks outputs $raw $work/outputs_$view_corner.tsv
exec python3 $model_checks port-nets $spef $work/port_nets_$view_corner.spef
unset_timing_derate
port_arcs::write_tables $work/outputs_$view_corner.tsv $work/port_nets_$view_corner.spef \
  [list max $work/tables_$view_corner.tsv min $work/tables_${view_corner}_early.tsv]

# MEASURED VALUES INTO THE MODELS
set driver [list --derate-early [dict get $port_arcs::derates early] --derate-late [dict get $port_arcs::derates late]]
exec python3 $model_checks patch --corner $view_corner {*}$driver $raw $work/checks_$view_corner.tsv \
  $work/tables_$view_corner.tsv $views/acl_slice_$view_corner.lib >@ stdout
puts "VIEWS timing model $views/acl_slice_$view_corner.lib"
exec python3 $model_checks patch --corner $view_corner --early {*}$driver $raw $work/checks_$view_corner.tsv \
  $work/tables_${view_corner}_early.tsv $views/acl_slice_${view_corner}_early.lib >@ stdout
puts "VIEWS early timing model $views/acl_slice_${view_corner}_early.lib"

if {$view_corner ne "slow"} {
  exit
}

# ABSTRACT
# write_abstract_lef obstructs each occupied layer over the whole block, the
# pins included, and marks the clock pins as signal pins. Its obstructions
# are replaced by ones on the routing layers that leave each pin and its
# spacing free, and the clock pins are marked as clocks.
write_abstract_lef -bloat_occupied_layers $work/acl_slice_raw.lef
set handle [open $work/acl_slice_raw.lef]
set abstract [read $handle]
close $handle
set obs_start [string first "\n  OBS\n" $abstract]
set obs_end [string first "\n  END\nEND acl_slice" $abstract]
if {$obs_start < 0 || $obs_end < $obs_start} {
  utl::error FLW 971 "No obstruction section in $work/acl_slice_raw.lef."
}
set pins_text [string range $abstract 0 $obs_start]
set tail_text [string range $abstract [expr {$obs_end + 1}] end]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set pattern "  PIN $name\n    DIRECTION INPUT ;\n    USE SIGNAL ;"
    set index [string first $pattern $pins_text]
    if {$index < 0} {
      utl::error FLW 972 "No signal pin $name in the abstract."
    }
    set pins_text [string replace $pins_text $index [expr {$index + [string length $pattern] - 1}] \
      "  PIN $name\n    DIRECTION INPUT ;\n    USE CLOCK ;"]
  }
}

proc merged_intervals { intervals } {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Rectangles that cover the die outside the holes, built slab by slab from
# the bottom and joined upwards where a slab repeats the one below.
proc covering_rects { die holes } {
  set x_low [$die xMin]
  set x_high [$die xMax]
  set edges [list [$die yMin] [$die yMax]]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open [dict create]
  foreach y_low [lrange $edges 0 end-1] y_high [lrange $edges 1 end] {
    set blocked {}
    foreach hole $holes {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hy1 < $y_high && $hy2 > $y_low} {
        lappend blocked [list $hx1 $hx2]
      }
    }
    set free {}
    set x $x_low
    foreach interval [merged_intervals $blocked] {
      lassign $interval low high
      if {$low > $x} {
        lappend free [list $x $low]
      }
      set x [expr {max($x, $high)}]
    }
    if {$x < $x_high} {
      lappend free [list $x $x_high]
    }
    set next [dict create]
    foreach interval $free {
      if {[dict exists $open $interval]} {
        dict set next $interval [dict get $open $interval]
      } else {
        dict set next $interval $y_low
      }
    }
    dict for {interval y_start} $open {
      if {![dict exists $next $interval]} {
        lappend rects [list [lindex $interval 0] $y_start [lindex $interval 1] $y_low]
      }
    }
    set open $next
  }
  dict for {interval y_start} $open {
    lappend rects [list [lindex $interval 0] $y_start [lindex $interval 1] [$die yMax]]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
}

proc microns { value dbu } {
  return [format %.3f [expr {double($value) / $dbu}]]
}

set obs_text "  OBS\n"
foreach line [split [string range $abstract $obs_start $obs_end] "\n"] {
  if {![regexp {^\s*LAYER (\S+) ;} $line -> layer_name]} {
    continue
  }
  set layer [$tech findLayer $layer_name]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set spacing [$layer getSpacing]
  set holes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend holes [list \
          [expr {max([$die xMin], [$box xMin] - $spacing)}] \
          [expr {max([$die yMin], [$box yMin] - $spacing)}] \
          [expr {min([$die xMax], [$box xMax] + $spacing)}] \
          [expr {min([$die yMax], [$box yMax] + $spacing)}]]
      }
    }
  }
  append obs_text "    LAYER $layer_name ;\n"
  foreach rect [covering_rects $die $holes] {
    append obs_text "      RECT [join [lmap value $rect {microns $value $dbu}] { }] ;\n"
  }
}

set handle [open $views/acl_slice.lef w]
puts $handle "# Abstract of the routed acl_slice, written by make views (flow/scripts/write_views.tcl)."
puts -nonewline $handle "$pins_text$obs_text$tail_text"
close $handle
puts "VIEWS abstract $views/acl_slice.lef"

# NETLIST
write_verilog -remove_cells [find_physical_only_masters] $views/acl_slice.v
puts "VIEWS netlist $views/acl_slice.v"
