# Local standard-cell density of a database, in square bins of BIN_UM
# (default 5 um): the cell area in each bin over the bin's free area (the bin
# less the macros and their halos). Bins with less than half of their area
# free are left out. Reports the share of bins above 50, 60, 70 and 80% and
# the densest bins, as a measure of routability to judge a placement by.
# Usage: ODB=... [BIN_UM=5] openroad -exit -no_init -no_splash density_report.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin_um [expr {[info exists ::env(BIN_UM)] ? $::env(BIN_UM) : 5.0}]
set bin [expr {round($bin_um * $dbu)}]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set nx [expr {([$core xMax] - $x0) / $bin}]
set ny [expr {([$core yMax] - $y0) / $bin}]
if {$nx < 1 || $ny < 1} {
  puts "DENSITY FAIL: core smaller than one bin"
  exit 1
}

# Add the overlap of a box with each bin to an array, in dbu^2.
proc add_box {name xl yl xh yh} {
  upvar #0 $name grid
  global x0 y0 bin nx ny
  set ixl [expr {max(0, ($xl - $x0) / $bin)}]
  set ixh [expr {min($nx - 1, ($xh - 1 - $x0) / $bin)}]
  set iyl [expr {max(0, ($yl - $y0) / $bin)}]
  set iyh [expr {min($ny - 1, ($yh - 1 - $y0) / $bin)}]
  for {set ix $ixl} {$ix <= $ixh} {incr ix} {
    set bx [expr {$x0 + $ix * $bin}]
    set ox [expr {min($xh, $bx + $bin) - max($xl, $bx)}]
    if {$ox <= 0} { continue }
    for {set iy $iyl} {$iy <= $iyh} {incr iy} {
      set by [expr {$y0 + $iy * $bin}]
      set oy [expr {min($yh, $by + $bin) - max($yl, $by)}]
      if {$oy <= 0} { continue }
      set key "$ix,$iy"
      if {[info exists grid($key)]} {
        set grid($key) [expr {$grid($key) + double($ox) * $oy}]
      } else {
        set grid($key) [expr {double($ox) * $oy}]
      }
    }
  }
}

set halo [expr {round(2.0 * $dbu)}]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    add_box blocked [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    continue
  }
  # Taps, fill and decap count as free area that routing can use.
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]] \
      || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  add_box used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr cells
}

set bin_area [expr {double($bin) * $bin}]
set counted 0
set over [dict create 50 0 60 0 70 0 80 0]
set rows {}
for {set ix 0} {$ix < $nx} {incr ix} {
  for {set iy 0} {$iy < $ny} {incr iy} {
    set key "$ix,$iy"
    set free $bin_area
    if {[info exists blocked($key)]} {
      set free [expr {$bin_area - min($bin_area, $blocked($key))}]
    }
    if {$free < 0.5 * $bin_area} { continue }
    set area [expr {[info exists used($key)] ? $used($key) : 0.0}]
    set pct [expr {100.0 * $area / $free}]
    incr counted
    foreach limit {50 60 70 80} {
      if {$pct > $limit} { dict incr over $limit }
    }
    lappend rows [list $pct [expr {($x0 + ($ix + 0.5) * $bin) / double($dbu)}] \
      [expr {($y0 + ($iy + 0.5) * $bin) / double($dbu)}]]
  }
}
if {$counted == 0} {
  puts "DENSITY FAIL: no free bin"
  exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
puts [format "DENSITY %s: %d cells, %d bins of %.1f um, max %.1f%%" \
  [file tail $::env(ODB)] $cells $counted $bin_um [lindex $rows 0 0]]
foreach limit {50 60 70 80} {
  set n [dict get $over $limit]
  puts [format "DENSITY bins above %d%%: %d (%.1f%%)" $limit $n [expr {100.0 * $n / $counted}]]
}
foreach row [lrange $rows 0 9] {
  puts [format "DENSITY bin at (%.1f, %.1f) um: %.1f%%" {*}[lrange $row 1 2] [lindex $row 0]]
}
