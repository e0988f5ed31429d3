set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_branches.tcl]

proc input_port_of { net } {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Walks back from a net through buffers, inverters and clock gates to the
# input port that drives it. Returns the port, the number of inversions and
# the nearest clock gate, or an empty port and the cell where the walk stopped.
proc trace_to_port { net } {
  set inversions 0
  set gate ""
  while {$net ne "NULL"} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return [list $port $inversions $gate]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list "" $inversions "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      BUF* - HB* {
        set net [[$inst findITerm A] getNet]
      }
      INV* - CKINV* {
        set net [[$inst findITerm A] getNet]
        incr inversions
      }
      ICG* {
        if {$gate eq ""} {
          set gate [$inst getName]
        }
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return [list "" $inversions "[$inst getName] ($master)"]
      }
    }
  }
  return [list "" $inversions "unconnected pin"]
}

proc master_of { iterm } {
  return [[[$iterm getInst] getMaster] getName]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in columns of equal count, up the first column, down the next,
# and so on. An even column count brings both ends of the walk to the south.
proc serpentine { points } {
  set count [llength $points]
  if {$count < 2} {
    return [lmap point $points { lindex $point 0 }]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {2 * max(1, round(sqrt(double($count) * $width / (3.0 * $height)) / 2.0))}]
  set columns [expr {min($columns, $count)}]

  set by_x [lsort -integer -index 1 $points]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $direction -index 2 [lrange $by_x $first $last]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# SCAN ENABLE
set scan_enable_port scan_en
set gates 0
set gates_off_scan {}
set flops {}
set flops_off_scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
    set trace [trace_to_port [[$inst findITerm SE] getNet]]
  } elseif {[string match SDFH* $master]} {
    if {[regexp {u_(core|ring)_reset\.sync_q} [$inst getName]]} {
      utl::error FLW 932 "Reset synchronizer flop [$inst getName] must stay out of scan."
    }
    lappend flops $inst
    set trace [trace_to_port [[$inst findITerm SE] getNet]]
  } else {
    continue
  }
  if {[lrange $trace 0 1] ne [list $scan_enable_port 0]} {
    if {[string match ICG* $master]} {
      lappend gates_off_scan [$inst getName]
    } else {
      lappend flops_off_scan [$inst getName]
    }
  }
}
utl::info FLW 931 "Clock gates $gates, with SE off scan_en [llength $gates_off_scan]"
utl::info FLW 931 "Scan flops [llength $flops], with SE off scan_en [llength $flops_off_scan]"
if {[llength $gates_off_scan] || [llength $flops_off_scan]} {
  utl::error FLW 932 "SE not on scan_en: [lrange [concat $gates_off_scan $flops_off_scan] 0 9]"
}

# CLOCK DOMAINS
# Each flop belongs to the port that its clock pin reaches through the tree
# and the clock gates. Chains 0 to 6 take core_clk, chain 7 ring_clk.
set domain_chains {core_clk {0 1 2 3 4 5 6} ring_clk {7}}
set members [dict create core_clk {} ring_clk {}]
set clock_gate [dict create]
foreach inst $flops {
  lassign [trace_to_port [[$inst findITerm CLK] getNet]] port inversions gate
  if {![dict exists $members $port] || $inversions % 2} {
    utl::error FLW 933 "Clock of [$inst getName] reaches no rising core_clk or ring_clk ($port $inversions $gate)."
  }
  dict lappend members $port [list $inst {*}[center $inst]]
  dict set clock_gate $inst $gate
}

# SYNCHRONIZERS
# The first stage of an acl_sync must feed only its second stage. On a chain
# it is therefore followed by that stage, so it never ends a chain either.
proc second_stage { inst } {
  set nets [list [[$inst findITerm QN] getNet]]
  set stages {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
        lappend stages $cell
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$cell findITerm Y] getNet]
      } else {
        utl::error FLW 936 "Synchronizer stage [$inst getName] drives [$cell getName] ($master)."
      }
    }
  }
  if {[llength $stages] != 1} {
    utl::error FLW 936 "Synchronizer stage [$inst getName] feeds [llength $stages] flops."
  }
  return [lindex $stages 0]
}

set next_stage [dict create]
set paired [dict create]
foreach inst $flops {
  if {[regexp {\.stage_q} [$inst getName]]} {
    set next [second_stage $inst]
    dict set next_stage $inst $next
    dict set paired $inst 1
    dict set paired $next 1
  }
}

proc centroid { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# CHAINS BY CLOCK BRANCH
# A branch is the clock gate nearest to a flop's clock pin, or the free tree
# of its clock. Skew between branches is what hold repair has to buffer on a
# chain, so a chain takes whole branches wherever it can. The branches of a
# domain are taken in the order of their centroids from west to east and
# dealt to its chains in equal counts, and a branch that straddles two chains
# is split by x. A chain visits its parts of branches along a serpentine of
# their centroids, so that both ends lie at its south, near the scan pins, and
# walks each part by nearest neighbour. A synchronizer's second stage always
# follows its first stage and counts with it.
set chains [dict create]
set chain_domain [dict create]
set segment_counts {}
dict for {port chain_ids} $domain_chains {
  set count [llength [dict get $members $port]]
  set chain_count [llength $chain_ids]
  if {$count < $chain_count} {
    utl::error FLW 934 "$port has $count scan flops for $chain_count chains."
  }

  set branches [dict create]
  foreach point [dict get $members $port] {
    set inst [lindex $point 0]
    if {[dict exists $paired $inst] && ![dict exists $next_stage $inst]} {
      continue
    }
    set gate [dict get $clock_gate $inst]
    dict lappend branches [expr {$gate eq "" ? "free $port" : $gate}] $point
  }
  set by_x {}
  dict for {gate points} $branches {
    lappend by_x [list $gate [lindex [centroid $points] 0] [lsort -real -index 1 $points]]
  }

  set chain 0
  set taken 0
  set parts [dict create]
  foreach branch [lsort -real -index 1 $by_x] {
    lassign $branch gate - points
    set part {}
    foreach point $points {
      set weight [expr {[dict exists $next_stage [lindex $point 0]] ? 2 : 1}]
      set quota [expr {($chain + 1) * $count / $chain_count}]
      if {$taken + $weight > $quota && $chain < $chain_count - 1 && $taken > $chain * $count / $chain_count} {
        if {[llength $part]} {
          dict lappend parts $chain [list $gate {*}[centroid $part] $part]
        }
        set part {}
        incr chain
      }
      lappend part $point
      incr taken $weight
    }
    dict lappend parts $chain [list $gate {*}[centroid $part] $part]
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_parts [dict get $parts $chain]
    set centroids {}
    for {set index 0} {$index < [llength $chain_parts]} {incr index} {
      lassign [lindex $chain_parts $index] - x y
      lappend centroids [list $index $x $y]
    }
    set order {}
    set x [lindex $centroids 0 1]
    set y 0
    foreach index [serpentine $centroids] {
      set points [lindex $chain_parts $index 3]
      foreach inst [nearest_walk $points $x $y] {
        lappend order $inst
        if {[dict exists $next_stage $inst]} {
          lappend order [dict get $next_stage $inst]
        }
        lassign [center $inst] x y
      }
    }
    dict set chains [lindex $chain_ids $chain] $order
    dict set chain_domain [lindex $chain_ids $chain] $port
    lappend segment_counts [llength $chain_parts]
  }
}
utl::info FLW 942 "Chains by clock branch: [join $segment_counts { }] parts of branches"
dict for {stage next} $next_stage {
  set followed 0
  dict for {chain order} $chains {
    set index [lsearch -exact $order $stage]
    if {$index >= 0 && [lindex $order [expr {$index + 1}]] eq $next} {
      set followed 1
    }
  }
  if {!$followed} {
    utl::error FLW 937 "[$stage getName] is not followed by [$next getName] on its chain."
  }
}
utl::info FLW 938 "Synchronizer first stages followed by their second stage: [dict size $next_stage]"

# STITCH
# A port that is already buffered is followed through its buffers, and the
# tie that holds scan_out low is replaced by the last flop's QN. A port
# without a buffer gets one beside its end flop, since the flow buffered the
# ports before the chains existed.
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 939 "Port $name is missing or unconnected."
  }
  return [$bterm getNet]
}

proc port_buffer { block master name flop input output } {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

set old_nets [dict create]
set port_buffers 0
set removed 0
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set scan_in_name "scan_in\[$chain\]"
  set scan_out_name "scan_out\[$chain\]"
  regsub {^SDFHx\d+} [[[lindex $order 0] getMaster] getName] BUFx2 buffer_name
  set buffer_master [[ord::get_db] findMaster $buffer_name]

  set net [port_net $block $scan_in_name]
  set loads [$net getITerms]
  while {[llength $loads] == 1 && [string match BUF* [master_of [lindex $loads 0]]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set loads [$net getITerms]
  }
  if {[llength [$net getBTerms]]} {
    set buffered [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    port_buffer $block $buffer_master "scan_in_buffer_$chain" [lindex $order 0] $net $buffered
    set net $buffered
    incr port_buffers
  }

  set length 0.0
  set gate_changes 0
  set previous ""
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      dict set old_nets [[$scan_input getNet] getName] 1
      $scan_input disconnect
    }
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[llength $previous]"]
      $output connect $net
    }
    if {$previous ne ""} {
      lassign [center $previous] x0 y0
      lassign [center $inst] x1 y1
      set length [expr {$length + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
      if {[dict get $clock_gate $previous] ne [dict get $clock_gate $inst]} {
        incr gate_changes
      }
    }
    set previous $inst
  }

  set sink ""
  set tie_net [port_net $block $scan_out_name]
  while 1 {
    set driver [net_driver $tie_net]
    if {$driver eq "NULL"} {
      utl::error FLW 939 "$scan_out_name has no driver."
    }
    set driver_master [master_of $driver]
    if {![string match BUF* $driver_master]} {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set tie_net [$sink getNet]
  }
  if {![string match TIELO* $driver_master]} {
    utl::error FLW 939 "$scan_out_name is driven by $driver_master, not by a tie cell."
  }
  if {$sink eq ""} {
    $driver disconnect
    odb::dbInst_destroy [$driver getInst]
    incr removed
    port_buffer $block $buffer_master "scan_out_buffer_$chain" [lindex $order end] $net $tie_net
    incr port_buffers
  } else {
    dict set old_nets [$tie_net getName] 1
    $sink disconnect
    $sink connect $net
  }

  utl::info FLW 940 [format "Chain %d: %s -> %d flops (%s) -> %s, %.0f um, %d steps between clock gates, %s to %s" \
    $chain $scan_in_name [llength $order] \
    [dict get $chain_domain $chain] $scan_out_name $length $gate_changes \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# TIE CLEAN-UP
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0 || $driver eq "NULL"} {
    continue
  }
  if {![string match TIE* [master_of $driver]]} {
    continue
  }
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 941 "Tie cells removed $removed, port buffers added $port_buffers"
