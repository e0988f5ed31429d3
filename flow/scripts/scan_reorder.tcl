# SCAN ORDER BY CLOCK LEAF
# With the tree built, each chain is walked again inside every part of a
# clock branch that it visits: the flops of one leaf net follow each other,
# and the leaves follow by nearest neighbour. A hop inside a leaf sees no skew,
# so it needs no hold buffer where a hop between leaves of one branch can. The
# chains keep their flops, their parts of branches and their end flops, and a
# synchronizer's second stage still follows its first stage. Buffers that fed
# only a dropped scan input are removed.
set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_branches.tcl]

proc reorder_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan inputs and scan_out ports reached from a net through buffers.
proc reorder_scan_loads { net } {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend loads [list pin $iterm]
      } elseif {[is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# CHAINS AS THEY STAND
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set loads [reorder_scan_loads [$port getNet]]
  set order {}
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "pin"} {
    set inst [[lindex $loads 0 1] getInst]
    lappend order $inst
    if {[llength $order] > 20000} {
      utl::error FLW 946 "Chain $chain does not end."
    }
    set loads [reorder_scan_loads [[$inst findITerm QN] getNet]]
  }
  if {[llength $loads] != 1 || [[lindex $loads 0 1] getName] ne "scan_out\[$chain\]"} {
    utl::error FLW 946 "Chain $chain breaks after [llength $order] flops."
  }
  lappend chains $order
}

# NEW ORDER
set leaf_hops_before 0
set leaf_hops_after 0
set reconnected 0
set new_chains {}
foreach order $chains {
  # Units: a flop, or a synchronizer's two stages
  set units {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {[regexp {\.stage_q} [$inst getName]]} {
      lappend units [list $inst [lindex $order [incr index]]]
    } else {
      lappend units [list $inst]
    }
  }
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[[[lindex $order $index] findITerm CLK] getNet] ne [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr leaf_hops_before
    }
  }

  # Parts of branches, in chain order
  set parts {}
  set part {}
  set part_branch ""
  foreach unit $units {
    set branch [clock_branch [lindex $unit 0]]
    if {$branch ne $part_branch && [llength $part]} {
      lappend parts $part
      set part {}
    }
    set part_branch $branch
    lappend part $unit
  }
  lappend parts $part

  set first_unit [lindex $units 0]
  set last_unit [lindex $units end]
  set new_order {}
  lassign [reorder_center [lindex $first_unit 0]] x y
  for {set index 0} {$index < [llength $parts]} {incr index} {
    set part [lindex $parts $index]
    set leaves [dict create]
    foreach unit $part {
      dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set leaf_items {}
    set first_leaf ""
    set last_leaf ""
    dict for {leaf members} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach unit $members {
        lassign [reorder_center [lindex $unit 0]] ux uy
        set sum_x [expr {$sum_x + $ux}]
        set sum_y [expr {$sum_y + $uy}]
      }
      set item [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      if {$index == 0 && [lsearch -exact $members $first_unit] >= 0} {
        set first_leaf $item
      } elseif {$index == [llength $parts] - 1 && [lsearch -exact $members $last_unit] >= 0} {
        set last_leaf $item
      } else {
        lappend leaf_items $item
      }
    }
    set leaf_order [nearest_walk $leaf_items $x $y]
    if {$first_leaf ne ""} {
      set leaf_order [linsert $leaf_order 0 [lindex $first_leaf 0]]
    }
    if {$last_leaf ne ""} {
      lappend leaf_order [lindex $last_leaf 0]
    }
    foreach leaf $leaf_order {
      set items {}
      set fixed_first ""
      set fixed_last ""
      foreach unit [dict get $leaves $leaf] {
        if {$index == 0 && $unit eq $first_unit} {
          set fixed_first $unit
        } elseif {$index == [llength $parts] - 1 && $unit eq $last_unit} {
          set fixed_last $unit
        } else {
          lappend items [list $unit {*}[reorder_center [lindex $unit 0]]]
        }
      }
      set walk [nearest_walk $items $x $y]
      if {$fixed_first ne ""} {
        set walk [linsert $walk 0 $fixed_first]
      }
      if {$fixed_last ne ""} {
        lappend walk $fixed_last
      }
      foreach unit $walk {
        lappend new_order {*}$unit
        lassign [reorder_center [lindex $unit end]] x y
      }
    }
  }
  if {[llength $new_order] != [llength $order] || [lsort $new_order] ne [lsort $order]
      || [lindex $new_order 0] ne [lindex $order 0] || [lindex $new_order end] ne [lindex $order end]} {
    utl::error FLW 947 "A chain lost or changed its flops or ends while it was reordered."
  }
  for {set index 1} {$index < [llength $new_order]} {incr index} {
    if {[[[lindex $new_order $index] findITerm CLK] getNet] ne [[[lindex $new_order [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr leaf_hops_after
    }
  }
  lappend new_chains $new_order
}

# RESTITCH
# A flop whose predecessor changed takes its scan input straight from the new
# predecessor's QN net. The nets that it leaves are swept afterwards.
set left_nets [dict create]
foreach order $chains new_order $new_chains {
  set old_source [dict create]
  for {set index 1} {$index < [llength $order]} {incr index} {
    dict set old_source [lindex $order $index] [lindex $order [expr {$index - 1}]]
  }
  for {set index 1} {$index < [llength $new_order]} {incr index} {
    set inst [lindex $new_order $index]
    set source [lindex $new_order [expr {$index - 1}]]
    if {[dict get $old_source $inst] eq $source} {
      continue
    }
    set scan_input [$inst findITerm SI]
    dict set left_nets [$scan_input getNet] 1
    $scan_input disconnect
    $scan_input connect [[$source findITerm QN] getNet]
    incr reconnected
  }
}

# Buffers left driving nothing go, back to the flop that fed them.
set removed 0
set nets [dict keys $left_nets]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend nets $input_net
  }
}
utl::info FLW 945 "Scan order by leaf: hops between leaves $leaf_hops_before before, $leaf_hops_after after, $reconnected scan inputs reconnected, $removed buffers removed"
