# INPUT BUFFERS AT THE PINS
# Every input except the clocks drives one buffer placed at its pin, so that
# the chip sees a short port wire and one buffer input behind each pin. The
# global placer pulls the flow's port buffers towards their loads, which left
# up to 25 fF of port wire on the pins. A port whose net has other loads gets
# a buffer of its own. The buffers are marked do-not-touch, so that no repair
# removes or moves them away from the pin, and so are the port nets, which
# would otherwise take hold buffers ahead of them. Their output nets stay open
# to repair. global_connect skips do-not-touch cells, which left all 158
# buffers without supply in a first run, so their supply pins are joined here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(0.5 * $dbu)}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
if {[dict get $supplies POWER] eq "NULL" || [dict get $supplies GROUND] eq "NULL"} {
  utl::error FLW 948 "No VDD or VSS net to join the input buffers to."
}
set clock_ports {core_clk ring_clk}

set moved 0
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    utl::error FLW 943 "Input [$bterm getName] drives nothing."
  }

  set loads [$net getITerms]
  set buffer ""
  if {[llength $loads] == 1} {
    set load [[lindex $loads 0] getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      set buffer $load
      incr moved
    }
  }
  if {$buffer eq ""} {
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $buffer_master "pin_buffer_$name"]
    set buffered [odb::dbNet_create $block "pin_buffer_${name}_net"]
    foreach load $loads {
      $load disconnect
      $load connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    incr added
  }

  # Pin centre moved just inside the core on the pin's edge
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max($x - $width / 2, [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin] + $inset), [$core yMax] - $inset - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[dict exists $supplies $type]} {
      $iterm connect [dict get $supplies $type]
    }
  }
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
utl::info FLW 944 "Input buffers at the pins: $moved moved, $added added"
