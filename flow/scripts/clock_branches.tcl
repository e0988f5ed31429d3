proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Nearest clock gate above a register's clock pin, or free where the tree
# reaches the clock port without one.
proc clock_branch { inst } {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return free
}

# What drives a net through any buffers: {cell INST}, {port NAME} or {none}.
proc net_source { net } {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set cell [$driver getInst]
    if {![is_buffer $cell]} {
      return [list cell $cell]
    }
    set net [[$cell findITerm A] getNet]
  }
  return none
}

# Scan hop into a scan flop: leaf when its source flop hangs on the same
# clock net, branch when on the same clock gate, across otherwise, and none
# when no flop drives its scan input.
proc scan_hop_class { inst } {
  lassign [net_source [[$inst findITerm SI] getNet]] kind source
  if {$kind ne "cell" || ![string match SDFH* [[$source getMaster] getName]]} {
    return none
  }
  if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    return leaf
  }
  if {[clock_branch $source] eq [clock_branch $inst]} {
    return branch
  }
  return across
}

# Items {name x y} in nearest-neighbour order from (x, y).
proc nearest_walk { items x y } {
  set order {}
  while {[llength $items]} {
    set nearest 0
    set best -1
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] - item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$best < 0 || $distance < $best} {
        set nearest $index
        set best $distance
      }
    }
    lassign [lindex $items $nearest] name x y
    lappend order $name
    set items [lreplace $items $nearest $nearest]
  }
  return $order
}
