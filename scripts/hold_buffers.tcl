# Hold buffers of a database by class, and the scan hops that cross clock
# branches or leaves. A branch is the clock gate nearest to a register's clock
# pin (or the free tree of its clock), a leaf the net on the clock pin.
set db [ord::get_db]
read_db $::env(ODB)
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir [file dirname $out]

source [file join [file dirname [info script]] .. flow scripts clock_branches.tcl]

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

proc is_hold { inst } {
  return [string match hold* [$inst getName]]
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
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  lassign [net_source [[$inst findITerm A] getNet]] source_kind source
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
      if {$source_kind ne "cell" || ![string match SDFH* [master_of $source]] || [clock_branch $source] ne [clock_branch $load]} {
        set across 1
      }
    } else {
      lappend kinds register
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
set hop_classes [dict create leaf 0 branch 0 across 0]
set branches [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [master_of $inst]]} {
    dict set branches [clock_branch $inst] 1
    set class [scan_hop_class $inst]
    if {$class ne "none"} {
      dict incr hop_classes $class
    }
  }
}
set hops [tcl::mathop::+ {*}[dict values $hop_classes]]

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
lappend lines [format "SCAN HOPS %d between flops, %d inside a leaf, %d between leaves of a branch, %d across branches (%d branches)" \
  $hops [dict get $hop_classes leaf] [dict get $hop_classes branch] [dict get $hop_classes across] [dict size $branches]]
set handle [open $out.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$hops == 0} {
  error "No scan hop found in $::env(ODB)."
}
