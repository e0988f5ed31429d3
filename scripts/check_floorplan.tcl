# openroad -exit -no_init scripts/check_floorplan.tcl, with ODB, ENGINES and FLOW_CONFIG in the environment

set odb_file $::env(ODB)
set engines $::env(ENGINES)
set config_file $::env(FLOW_CONFIG)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]

set failures 0
set checked 0

proc result {rule ok detail} {
  incr ::checked
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    incr ::failures
    puts "FAIL $rule: $detail"
  }
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu_per_um}]
}

# FLOW SETTINGS
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

foreach {key wanted} {MIN_ROUTING_LAYER {M1 M2} MAX_ROUTING_LAYER M7} {
  set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
  result settings/$key [expr {$value in $wanted}] "$value, wanted [join $wanted { or }]"
}

read_db $odb_file
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# OUTLINE
set aspect [expr {$die_w / $die_h}]
result outline/aspect [expr {abs($aspect - 1.4) <= 0.02}] [format "%.1f x %.1f um, %.3f:1" $die_w $die_h $aspect]

set origin_x [um [$die xMin]]
set origin_y [um [$die yMin]]
set on_lattice [expr {fmod($origin_x, 50.0) == 0.0 && fmod($origin_y, 50.0) == 0.0}]
result outline/origin $on_lattice [format "die origin at %.3f %.3f um" $origin_x $origin_y]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^(DFF|SDF)} $name]} {
    lappend flops $inst
  }
  if {[regexp {^ICG} $name]} {
    lappend gates $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
  set low 51.0
  set high 55.0
} else {
  set low 51.0
  set high 62.0
}
result utilization [expr {$utilization >= $low && $utilization <= $high}] [format "%.1f%% at %s, allowed %.0f to %.0f%%" $utilization $stage $low $high]

# MACROS
result macros/count [expr {[llength $macros] == 2 * $engines}] "[llength $macros] SRAMs for ENGINES = $engines"

set columns [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_engine\D*(\d+).*u_half_(a|b)} $name -> engine half]} {
    result macros/name 0 "$name has no engine and half in its name"
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  result macros/fixed/$engine$half [expr {$status in {FIRM LOCKED COVER}}] "$name is $status"
  if {$half eq "a"} {
    result macros/north/$engine [expr {[$box yMax] == [$core yMax]}] [format "SRAM A top edge %.3f um, core top %.3f um" [um [$box yMax]] [um [$core yMax]]]
  } else {
    result macros/south/$engine [expr {[$box yMin] == [$core yMin]}] [format "SRAM B bottom edge %.3f um, core bottom %.3f um" [um [$box yMin]] [um [$core yMin]]]
  }
  dict set columns $engine $half [list [$box xMin] [$box xMax] $orient]
}

# Pins sit on the west edge in R0 and MX, on the east edge in MY and R180.
set pin_side [dict create R0 west MX west MY east R180 east]
dict for {engine halves} $columns {
  if {![dict exists $halves a] || ![dict exists $halves b]} {
    result macros/column/$engine 0 "engine $engine lacks an SRAM"
    continue
  }
  lassign [dict get $halves a] a_left a_right a_orient
  lassign [dict get $halves b] b_left b_right b_orient
  result macros/column/$engine [expr {$a_left == $b_left}] [format "SRAM A at x %.3f, SRAM B at x %.3f um" [um $a_left] [um $b_left]]
  set side_a [dict get $pin_side $a_orient]
  set side_b [dict get $pin_side $b_orient]
  set pair_side [expr {$engine % 2 == 0 && $engine + 1 < $engines ? "east" : "west"}]
  result macros/orientation/$engine [expr {$side_a eq $pair_side && $side_b eq $pair_side}] "pins face $side_a and $side_b ($a_orient, $b_orient), wanted $pair_side"
}

# KEEP-OUTS
set halo_um [expr {[dict exists $settings MACRO_HALO_UM] ? [dict get $settings MACRO_HALO_UM] : 1.0}]
set halo [expr {round($halo_um * $dbu_per_um)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {![regexp {^TAPCELL|^FILLER|^DECAP} [$inst getName]]} {
        incr intruders
      }
    }
  }
}
result keepout [expr {$intruders == 0}] "$intruders cells within $halo_um um of an SRAM"

# PIN SIDES
set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  switch -glob $name {
    key_* - core_clk - core_rst_n { set wanted west }
    result_* { set wanted east }
    ring_* { set wanted north }
    scan_* { set wanted south }
    default { set wanted unknown }
  }
  result pins/$name [expr {$side eq $wanted}] "on the $side edge, wanted $wanted"
}

set clock_pin [$block findBTerm core_clk]
set clock_y [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2.0}]
result pins/core_clk_middle [expr {abs($clock_y - $die_mid_y) <= 0.05 * [$die dy]}] [format "core_clk %.1f um from the middle of the west edge" [um [expr {abs($clock_y - $die_mid_y)}]]]

set ring_in_x [[[$block findBTerm ring_in_valid] getBBox] xMin]
set ring_out_x [[[$block findBTerm ring_out_valid] getBBox] xMin]
result pins/ring_order [expr {$ring_in_x < $ring_out_x}] "ring_in at x [format %.1f [um $ring_in_x]] um, ring_out at x [format %.1f [um $ring_out_x]] um"

# INPUT BUFFERS
# Every input but the clocks drives one buffer within 10 um of its pin, so
# that the chip sees a short port wire.
set far 0
set worst 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk ring_clk} || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [expr {[$bterm getNet] eq "NULL" ? {} : [[$bterm getNet] getITerms]}]
  set box [$bterm getBBox]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    result pins/buffer_[$bterm getName] 0 "[llength $loads] loads, wanted one buffer"
    incr far
    continue
  }
  set load [[lindex $loads 0] getInst]
  set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - [[$load getBBox] xMin] - [[$load getBBox] getDX] / 2)
    + abs(([$box yMin] + [$box yMax]) / 2 - [[$load getBBox] yMin] - [[$load getBBox] getDY] / 2)}]]
  set worst [expr {max($worst, $distance)}]
  if {$distance > 10.0} {
    result pins/buffer_[$bterm getName] 0 [format "buffer [$load getName] %.1f um from the pin" $distance]
    incr far
  }
}
result pins/input_buffers [expr {$far == 0}] [format "%d inputs without a buffer within 10 um of the pin, farthest buffer %.1f um" $far $worst]

# LAYERS
set top_signal_layer 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_signal_layer} {
        set top_signal_layer $level
      }
    }
  }
}
result layers/signal_pins [expr {$top_signal_layer <= 7}] "highest signal pin layer M$top_signal_layer"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          set layer [[$wire getTechLayer] getName]
          if {$layer ni $layers} {
            lappend layers $layer
          }
        }
      }
    }
  }
  set has_mesh [expr {"M8" in $layers && "M9" in $layers}]
  result layers/grid_$net_name $has_mesh "supply wires on [lsort $layers]"
}

# SCAN
proc port_source {iterm} {
  # Follow a pin's net back through buffers to the port that drives it.
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^BUF|^HB} [$master getName]]} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
  return ""
}

set plain 0
set kept_out 0
set unconnected 0
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF} $master]} {
    if {[string match DFFASRHQN* $master]} {
      incr kept_out
    } else {
      incr plain
    }
    continue
  }
  if {[port_source [$inst findITerm SE]] ne "scan_en"} {
    incr unconnected
  }
}
result scan/flops [expr {$plain == 0}] "[llength $flops] flops, $plain without scan, $kept_out flops with an asynchronous clear or preset left out"
result scan/kept_out [expr {$kept_out == 6}] "$kept_out flops left out, wanted the 4 of the two reset synchronizers and the core's acknowledge and not-ready flops"
result scan/enable [expr {$unconnected == 0}] "$unconnected scan flops with SE off scan_en"

set open_gates 0
foreach inst $gates {
  if {[port_source [$inst findITerm SE]] ne "scan_en"} {
    incr open_gates
  }
}
result scan/gates [expr {$open_gates == 0 && [llength $gates] > 0}] "[llength $gates] clock gates, $open_gates with SE off scan_en"

puts "$checked checks, $failures failed"
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
