# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP LATTICE
# The lattice starts at the die origin, whose bump is VDD, and the rails
# alternate in a checkerboard.
set ::bump_pitch 50.0
set ::bump_landing 16.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Under every bump column and row run a VDD strap 1.56 um before the bump
# centre and a VSS strap 1.56 um after it, and the pattern repeats eight times
# per bump pitch. The straps take the widest M8 and M9 that the rules allow, and
# pdngen counts the offset of a strap's centre from the core edge.
set mesh_pitch [expr {$::bump_pitch / 8}]
set mesh_width 2.0
proc lattice_offset {die_edge core_edge} {
  upvar mesh_pitch pitch dbu dbu
  set offset [expr {fmod(($die_edge - $core_edge) / double($dbu) - $pitch / 4, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.706 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [lattice_offset [$die yMin] [$core yMin]] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [lattice_offset [$die xMin] [$core xMin]] -extend_to_boundary

# The M1 and M2 rails overlap along their whole length, and a full via array
# there came to 4.1 million V1 cuts, each of them an obstacle that the detailed
# router marks again in every worker. One cut every 0.432 um (eight sites)
# leaves 345,000, and the cells' current still has at most 0.22 um of M1 to a cut.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.432
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Arrays at the default cut pitch break the V6 spacing of the DRC deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
define_pdn_grid -name sram -macro -cells fakeram7_256x256 -voltage_domains CORE \
  -starts_with POWER -halo 2.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# BUMP PINS
# pdngen cuts its straps around any pin already on M9, even one of their own
# net, so the bump pins are added only once the flow's pdngen has returned.
# A bump is a block pin when its whole landing lies on the die, and its boxes
# are the parts of its own rail's M9 straps under the landing.
proc add_bump_pins {command code result operation} {
  global bump_pitch bump_landing
  if {$code != 0 || [regexp -- {-ripup|-report_only} $command]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set m9 [[ord::get_db_tech] findLayer M9]
  set half_landing [expr {round($bump_landing * $dbu / 2)}]
  set pitch [expr {round($bump_pitch * $dbu)}]
  foreach net_name {VDD VSS} parity {0 1} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm == "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial

    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] == $m9} {
          lappend straps $box
        }
      }
    }

    set columns [expr {([$die dx] - $half_landing) / $pitch}]
    set rows [expr {([$die dy] - $half_landing) / $pitch}]
    for {set column 1} {$column <= $columns} {incr column} {
      for {set row 1} {$row <= $rows} {incr row} {
        if {($column + $row) % 2 != $parity} {
          continue
        }
        set left [expr {[$die xMin] + $column * $pitch - $half_landing}]
        set right [expr {$left + 2 * $half_landing}]
        set bottom [expr {[$die yMin] + $row * $pitch - $half_landing}]
        set top [expr {$bottom + 2 * $half_landing}]
        set bpin [odb::dbBPin_create $bterm]
        foreach box $straps {
          set part_left [expr {max([$box xMin], $left)}]
          set part_right [expr {min([$box xMax], $right)}]
          set part_bottom [expr {max([$box yMin], $bottom)}]
          set part_top [expr {min([$box yMax], $top)}]
          if {$part_left < $part_right && $part_bottom < $part_top} {
            odb::dbBox_create $bpin $m9 $part_left $part_bottom $part_right $part_top
          }
        }
        if {[llength [$bpin getBoxes]] == 0} {
          utl::error FLW 1 "No $net_name strap under the bump at ($column, $row) of the lattice."
        }
        $bpin setPlacementStatus FIRM
      }
    }
  }
}
trace add execution pdngen leave add_bump_pins
