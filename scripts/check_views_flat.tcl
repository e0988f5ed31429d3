source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] port_arcs.tcl]

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 980 "Load exactly one corner (CORNERS=slow or CORNERS=fast), not $::env(CORNERS)."
}
set view_corner [lindex $::env(CORNERS) 0]
set out $::env(CHECK_DIR)
file mkdir $out

# FLAT BLOCK
# The routed database with the parasitics and constraints of the views.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/acl_slice_$view_corner.spef
port_arcs::read_constraints $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
# Inputs behind the port driver, at the transitions on its input that the
# models' tables were measured at and between them.
port_arcs::write $out/flat_$view_corner.tsv {inputs outputs} \
  [concat $port_arcs::table_slews $port_arcs::between_slews]
puts "VIEWS CHECK flat arcs $out/flat_$view_corner.tsv"
set handle [open $out/driver_$view_corner.tsv w]
puts $handle "kind\tvalue"
puts $handle "driver\t$port_arcs::driver"
foreach {kind slews} [list table $port_arcs::table_slews between $port_arcs::between_slews] {
  foreach slew $slews {
    puts $handle "$kind\t$slew"
  }
}
close $handle

# The corner's cell libraries, for reading the hand-off constraints.
set handle [open $out/libs_$view_corner.txt w]
puts $handle [join $::env([string toupper $view_corner]_LIB_FILES) "\n"]
close $handle

# PINS
# Die and block pins in microns, for the check of the abstract.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set handle [open $out/pins.tsv w]
puts $handle "pin\tdirection\tuse\tshape\tlayer\tx1\ty1\tx2\ty2"
set corners [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  format %.3f [expr {double($value) / $dbu}]
}]
puts $handle [join [concat {die - - 0 -} $corners] "\t"]
foreach bterm [$block getBTerms] {
  set shape 0
  foreach bpin [$bterm getBPins] {
    incr shape
    foreach box [$bpin getBoxes] {
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $dbu}]
      }]
      puts $handle [join [concat [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shape \
        [[$box getTechLayer] getName]] $corners] "\t"]
    }
  }
}
close $handle
