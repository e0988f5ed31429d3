set view $::env(TWO_COPY_VIEW)
set corner $::env(TWO_COPY_CORNER)
set out $::env(TWO_COPY_OUT)
file mkdir $out
set stem $out/${view}_$corner
if {$view ni {flat model}} {
  puts "Error: TWO_COPY_VIEW is $view, not flat or model."
  exit 1
}

proc ps { seconds } {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# The launching register's clock pin, or a model's clock pin.
proc startpoint { path_end } {
  set pins [[$path_end path] pins]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      return [get_full_name $pin]
    }
  }
  return [get_full_name [lindex $pins end]]
}

# get_nets gives NULL for a pin without a net.
proc drives_load { pin_name } {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net in {"" NULL}} {
    return 0
  }
  return [expr {[llength [get_pins -of_objects $net]] > 1}]
}

proc worst_path { side args } {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$path is_check] && ($worst eq "" || [$path slack] < [$worst slack])} {
      set worst $path
    }
  }
  return $worst
}

# LIBRARIES
# The cell libraries of the corner, the SRAM's among them.
set handle [open $::env(CELL_LIBS)]
set cell_libs [string trim [read $handle]]
close $handle
foreach lib $cell_libs {
  read_liberty $lib
}

# BLOCK
if {$view eq "flat"} {
  read_verilog $::env(BLOCK_NETLIST)
} else {
  read_liberty -max $::env(LATE_LIB)
  read_liberty -min $::env(EARLY_LIB)
}

# TOP
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# PARASITICS
# The top's ideal wires are read first, and each copy's extraction after them
# with -path. The timer then joins both copies' port wires to the top net in
# one network. Without the top's wires a net keeps only the piece of the copy
# that drives it, so the receiving copy's port wire is lost (12.9 fF and
# 2.2 kohm on ring_in_data[3]), and so are both copies' clock port wires.
# Read after the copies, the top's wires replace their pieces.
read_spef $::env(TOP_SPEF)
if {$view eq "flat"} {
  foreach copy {a b} {
    read_spef -path u_slice_$copy $::env(BLOCK_SPEF)
  }
}

# CONSTRAINTS
read_sdc $::env(TOP_SDC)

# CLOCK OF THE TOP REGISTERS
# The top registers hang on one buffer whose delay is annotated with the mean
# arrival of core_clk at a copy's registers at this corner, measured when the
# views were written. An annotated arc is timed like any cell arc, derates
# included, and is the same in both views. A latency set on the register
# pins would stand in for propagation and escape the derates.
set handle [open $::env(CLOCK_ARRIVALS)]
set mean_arrival ""
foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
  lassign [split $line "\t"] mode clock value
  if {$mode eq "func" && $clock eq "core_clk"} {
    set mean_arrival $value
  }
}
close $handle
if {![string is double -strict $mean_arrival]} {
  puts "Error: no func core_clk arrival in $::env(CLOCK_ARRIVALS)."
  exit 1
}
set sdf $stem.sdf
set handle [open $sdf w]
puts $handle "(DELAYFILE
 (SDFVERSION \"3.0\")
 (DESIGN \"$::env(TOP)\")
 (DIVIDER /)
 (TIMESCALE 1ps)
 (CELL
  (CELLTYPE \"[get_property [get_cells u_core_clk_top] ref_name]\")
  (INSTANCE u_core_clk_top)
  (DELAY (ABSOLUTE (IOPATH A Y ($mean_arrival) ($mean_arrival))))
 )
)"
close $handle
read_sdf $sdf

# ANNOTATION
# Dummy clock loads and a few delay buffers left by the tree drive nothing
# and have no parasitics. Any other driver without them counts.
sta::redirect_file_begin $stem.annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set handle [open $stem.annotation]
set unannotated 0
set partial 0
set section ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {[regexp {^ (\S+)$} $line -> name] && [drives_load $name]} {
    if {$section eq "unannotated"} {
      incr unannotated
    } elseif {$section eq "partially unannotated"} {
      incr partial
    }
  }
}
close $handle

# SLACK BY PORT
# Setup and hold of the worst path through each receiving pin: B's ring
# inputs for the ring hop, and each copy's key_ready and result outputs into
# the top registers.
set handle [open $stem.tsv w]
puts $handle "group\tport\tcheck\tslack_ps\tstartpoint\tendpoint\tpin_slew_ps"
set groups {}
foreach pin [get_pins u_slice_b/ring_in_*] {
  lappend groups ring_hop [get_full_name $pin] {}
}
foreach copy {a b} {
  foreach pin [get_pins u_slice_$copy/key_ready] {
    lappend groups key_ready [get_full_name $pin] [get_pins capture_${copy}_*/D]
  }
  foreach pin [get_pins u_slice_$copy/result_*] {
    lappend groups result [get_full_name $pin] [get_pins capture_${copy}_*/D]
  }
}
foreach {group pin ends} $groups {
  foreach {check side} {setup max hold min} {
    set to [expr {[llength $ends] ? [list -to $ends] : {}}]
    set path [worst_path $side -through [get_pins $pin] {*}$to]
    # The edge at a model's input pin, by which its setup and hold tables are read.
    set slew -
    if {$view eq "model" && $group eq "ring_hop"} {
      set slew [format %.1f [expr {max([get_property [get_pins $pin] slew_${side}_rise],
        [get_property [get_pins $pin] slew_${side}_fall])}]]
    }
    if {$path eq ""} {
      puts $handle [join [list $group $pin $check none - - $slew] "\t"]
    } else {
      puts $handle [join [list $group $pin $check [ps [$path slack]] \
        [startpoint $path] [get_full_name [$path pin]] $slew] "\t"]
    }
  }
}
close $handle

# RING HOP NETS
# The load that each of A's ring output drivers sees, the net that drives
# B's pin (the same net on a direct hop) and the edge that reaches B's first
# gates (flat) or B's model pin (model), for the record. report_net on the
# top net covers the whole net across both copies.
proc net_figures { pin } {
  sta::redirect_string_begin
  report_net -digits 3 [get_full_name [get_nets -of_objects $pin]]
  set text [sta::redirect_string_end]
  set figures {}
  if {![regexp {\nDriver pins\n (\S+) } $text -> driver]} {
    puts "Error: no driver in report_net at [get_full_name $pin]."
    exit 1
  }
  lappend figures $driver
  foreach kind {Pin Wire Total} {
    if {![regexp "\n $kind capacitance: \\S*?(\[0-9.\]+)\n" $text -> value]} {
      puts "Error: no $kind capacitance in report_net at [get_full_name $pin]."
      exit 1
    }
    lappend figures $value
  }
  set slew [expr {max([get_property [get_pins $driver] slew_max_rise],
    [get_property [get_pins $driver] slew_max_fall])}]
  lappend figures [format %.2f $slew]
  return $figures
}

set handle [open $stem.hop.tsv w]
puts $handle [join {port driver pin_cap_ff wire_cap_ff total_cap_ff driver_slew_ps load load_slew_ps
  a_driver a_pin_cap_ff a_wire_cap_ff a_total_cap_ff a_driver_slew_ps} "\t"]
foreach pin [get_pins u_slice_b/ring_in_*] {
  set figures [net_figures $pin]
  set source [get_pins u_slice_a/[string map {ring_in_ ring_out_} [get_name $pin]]]
  if {[llength $source] != 1} {
    puts "Error: no ring output of copy A for [get_full_name $pin]."
    exit 1
  }
  set source_figures [net_figures $source]

  set loads [list $pin]
  if {$view eq "flat"} {
    set loads {}
    foreach net_pin [get_pins -of_objects [get_nets [get_full_name $pin]]] {
      if {![get_property $net_pin is_hierarchical] && [get_property $net_pin direction] eq "input"} {
        lappend loads $net_pin
      }
    }
  }
  if {[llength $loads] == 0} {
    puts "Error: no gate behind [get_full_name $pin]."
    exit 1
  }
  set worst_load -
  set worst_slew -1
  foreach load $loads {
    foreach edge {rise fall} {
      set slew [get_property $load slew_max_$edge]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_load [get_full_name $load]
      }
    }
  }
  puts $handle [join [list [get_name $pin] {*}$figures $worst_load [format %.2f $worst_slew] \
    {*}$source_figures] "\t"]
}
close $handle

# WORST PATHS
sta::redirect_file_begin $stem.paths
foreach {group pins} [list ring_hop [get_pins u_slice_b/ring_in_*] \
    key_ready [get_pins u_slice_*/key_ready] result [get_pins u_slice_*/result_*]] {
  foreach side {max min} {
    report_checks -through $pins -path_delay $side -format full_clock_expanded \
      -fields {cap slew} -digits 2
  }
}
sta::redirect_file_end

# SESSION FIGURES
set handle [open $stem.meta.tsv w]
puts $handle "key\tvalue"
puts $handle "view\t$view"
puts $handle "corner\t$corner"
puts $handle "top_clock_leaf_ps\t$mean_arrival"
foreach side {max min} {
  set arrival [get_property [lindex [get_pins capture_*/CLK] 0] arrival_${side}_rise]
  puts $handle "top_clock_arrival_${side}_ps\t[format %.2f $arrival]"
}
puts $handle "unannotated_drivers\t$unannotated"
puts $handle "partially_unannotated_drivers\t$partial"
if {$view eq "flat"} {
  # Worst checks inside copy A, and the mean clock arrival at its registers,
  # late and early, for the record.
  foreach {check side} {setup max hold min} {
    set slack none
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      if {[$path is_check] && [string match u_slice_a/* [get_full_name [$path pin]]]
          && [string match u_slice_a/* [startpoint $path]]} {
        set slack [ps [$path slack]]
        break
      }
    }
    puts $handle "inside_a_${check}_ps\t$slack"
  }
  foreach clock {core_clk ring_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[string match u_slice_a/* [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    foreach side {max min} {
      set sum 0.0
      set count 0
      foreach pin $pins {
        set arrival [get_property $pin arrival_${side}_rise]
        if {[string is double -strict $arrival]} {
          set sum [expr {$sum + $arrival}]
          incr count
        }
      }
      if {$count} {
        puts $handle "mean_arrival_${clock}_${side}_ps\t[format %.1f [expr {$sum / $count}]]"
      }
    }
    puts $handle "registers_${clock}\t[llength $pins]"
  }
}
close $handle
puts "TWO COPY $view $corner: $stem.tsv"
