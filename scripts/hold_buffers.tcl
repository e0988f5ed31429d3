# Hold buffers of a database by class, and the scan hops that cross clock
# branches or leaves. A branch is the clock gate nearest to a register's clock
# pin (or the free tree of its clock), a leaf the net on the clock pin.
set db [ord::get_db]
read_db $::env(ODB)
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir [file dirname $out]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

proc is_hold { inst } {
  return [string match hold* [$inst getName]]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

# CLOCK BRANCHES
proc branch_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "free [$bterm getName]"
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set cell [$driver getInst]
    switch -glob [master_of $cell] {
      ICG* {
        return [$cell getName]
      }
      BUF* - CKINV* - INV* - HB* {
        set net [[$cell findITerm A] getNet]
      }
      default {
        return "unknown [$cell getName]"
      }
    }
  }
  return "unconnected"
}

proc leaf_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]
}

set branch [dict create]
set leaf [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [master_of $inst]] || [string match DFF* [master_of $inst]]} {
    dict set branch $inst [branch_of $inst]
    dict set leaf $inst [leaf_of $inst]
  }
}

# Source of a net through every buffer: a register or cell, or an input port.
proc source_of { net } {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# Endpoints behind a hold buffer: register and SRAM pins and output ports,
# found through later buffers and combinational cells.
proc sinks_of { inst } {
  set sinks {}
  set visited [dict create]
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] && [dict size $visited] < 5000} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        lappend sinks [list pin $iterm]
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# CLASSES
set classes {
  scan_same_branch "scan hops inside a branch"
  scan_across_branches "scan hops across branches"
  register "register to register, functional"
  sram "SRAM inputs"
  port "ports"
  other "other"
}
set counts [dict create]
foreach {class -} $classes {
  dict set counts $class 0
}
set rows {}
set total 0
set other_masters [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  lassign [source_of [[$inst findITerm A] getNet]] source_kind source
  set sinks [sinks_of $inst]
  set kinds {}
  set across 0
  foreach sink $sinks {
    lassign $sink kind object
    if {$kind eq "port"} {
      lappend kinds port
      continue
    }
    set load [$object getInst]
    set pin [[$object getMTerm] getName]
    if {[master_of $load] eq "fakeram7_256x256"} {
      lappend kinds sram
    } elseif {$pin eq "SI"} {
      lappend kinds scan
      if {$source_kind ne "cell" || ![dict exists $branch $source] || ![dict exists $branch $load]
          || [dict get $branch $source] ne [dict get $branch $load]} {
        set across 1
      }
    } elseif {[dict exists $branch $load] || [string match ICG* [master_of $load]]} {
      lappend kinds register
    } else {
      lappend kinds other
      dict set other_masters "[master_of $load]/[[$object getMTerm] getName]" 1
    }
  }
  set kinds [lsort -unique $kinds]
  if {$source_kind eq "port" || "port" in $kinds} {
    set class port
  } elseif {"sram" in $kinds} {
    set class sram
  } elseif {$kinds eq "scan"} {
    set class [expr {$across ? "scan_across_branches" : "scan_same_branch"}]
  } elseif {"register" in $kinds} {
    set class register
  } else {
    set class other
  }
  dict incr counts $class
  lappend rows [list [$inst getName] [master_of $inst] $class]
}

# SCAN HOPS
set hops 0
set hops_across_branches 0
set hops_across_leaves 0
foreach inst [dict keys $branch] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  lassign [source_of [$scan_input getNet]] kind source
  if {$kind ne "cell" || ![dict exists $branch $source]} {
    continue
  }
  incr hops
  if {[dict get $branch $source] ne [dict get $branch $inst]} {
    incr hops_across_branches
  }
  if {[dict get $leaf $source] ne [dict get $leaf $inst]} {
    incr hops_across_leaves
  }
}
set branches [llength [lsort -unique [dict values $branch]]]

set handle [open $out.tsv w]
puts $handle "instance\tmaster\tclass"
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle

set lines [list "HOLD BUFFERS $total in $::env(ODB)"]
foreach {class title} $classes {
  lappend lines [format "HOLD BUFFERS %-34s %6d" $title [dict get $counts $class]]
}
lappend lines [format "SCAN HOPS %d between registers, %d across branches, %d across leaves (%d branches)" \
  $hops $hops_across_branches $hops_across_leaves $branches]
lappend lines "HOLD BUFFERS other loads: [lrange [lsort [dict keys $other_masters]] 0 19]"
set handle [open $out.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$hops == 0} {
  error "No scan hop found in $::env(ODB)."
}
