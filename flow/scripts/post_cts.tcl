set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAM CLOCKS
# Each SRAM clock pin gets a buffer of its own beside it, fed by the gated
# clock of its engine, whose gate stands at the branch point of the column
# and drives about 120 um of wire to each buffer.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set step [expr {round(2.0 * $dbu)}]
dict for {sram_name gate_name} $::sram_clock_gates {
  set sram [$block findInst $sram_name]
  set gate [$block findInst $gate_name]
  if {![regexp {g_engine\W+(\d+)\W.*u_half_(a|b)} $sram_name -> engine half]} {
    utl::error FLW 956 "$sram_name belongs to no engine half."
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] - pin_x pin_y
  set box [$sram getBBox]
  if {2 * $pin_x >= [$box xMin] + [$box xMax]} {
    set x [expr {[$box xMax] + $step}]
  } else {
    set x [expr {[$box xMin] - $step - [$buffer_master getWidth]}]
  }
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]

  set net [odb::dbNet_create $block "sram_clock_${engine}_$half"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_${engine}_$half"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
}
global_connect
utl::info FLW 957 "SRAM clock buffers added: [dict size $::sram_clock_gates]"

source [file join [file dirname [info script]] scan_reorder.tcl]

# CONSTRAINTS WITH THE TREE
# The port budgets of the constraints count from the mean clock arrival at
# the registers, which is only known now.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

proc latency { pin } {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc pin_of { inst name } {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $name"]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SRAM GATE TAPS
# The builder lines up each SRAM gate with its own few S2 registers through
# balancing buffers, which leaves the SRAM clock up to 200 ps after the
# read-data registers. Each gate moves up its branch of the gate tree to the
# tap whose latency best puts the SRAM clock on the mean of those registers.
# With both corners loaded a latency here lies between the slow and the fast
# arrival, which is close enough to pick a tap.
set registers [all_registers -cells]
dict for {sram_name gate_name} $::sram_clock_gates {
  if {![regexp {g_engine\W+(\d+)\W.*u_half_(a|b)} $sram_name -> engine half] || $half ne "a"} {
    continue
  }
  set prefix "g_engine\[$engine\].u_engine.read_data_"
  set values {}
  foreach register $registers {
    if {[string first $prefix [get_full_name $register]] == 0} {
      lappend values [latency [get_pins -of_objects $register -filter "is_clock"]]
    }
  }
  set read_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set gate [$block findInst $gate_name]
  set gate_clock [$gate findITerm CLK]
  set gate_latency [latency [pin_of $gate CLK]]
  set sram_clock [latency [pin_of [$block findInst $sram_name] clk]]
  set target [expr {$read_mean - ($sram_clock - $gate_latency)}]

  set best [$gate_clock getNet]
  set best_error [expr {abs($gate_latency - $target)}]
  set net [$gate_clock getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set driver_latency [latency [pin_of [$driver getInst] Y]]
    if {abs($driver_latency - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($driver_latency - $target)}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$best ne [$gate_clock getNet]} {
    $gate_clock disconnect
    $gate_clock connect $best
  }
  utl::info FLW 959 [format "Engine %d SRAM gate on %s, SRAM clock %.1f ps, read-data registers %.1f ps" \
    $engine [$best getName] $sram_clock $read_mean]
}
estimate_parasitics -placement

# FREE REGISTER TREE
# The builder delays the free registers to the latest gated branch, which puts
# the port registers among them above the mean latency of all registers.
# Balancing buffers ahead of that tree, whose top buffer the builder names
# clkbuf_regs_0_core_clk, come out one at a time while the port registers
# lean more than 20 ps late.
set port_registers {}
foreach end [find_timing_paths -from [get_ports {key_valid key_tuple* key_profile*}] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $end endpoint]
  if {![get_property $pin is_port] && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend port_registers [get_cells -of_objects $pin]
  }
}
foreach end [find_timing_paths -to [get_ports {key_ready result_*}] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_registers [get_cells -of_objects [get_property $end startpoint]]
}

proc port_spread { registers } {
  set values {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $cell] && $cell ne "fakeram7_256x256"} {
      lappend values [latency $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set ports [lmap register $registers { expr {[latency [get_pins -of_objects $register -filter "is_clock"]] - $mean} }]
  return [list [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]]
}

set tree_top [$block findInst clkbuf_regs_0_core_clk]
if {$tree_top eq "NULL"} {
  utl::warn FLW 966 "No free-register tree top found, so its balancing buffers stay."
} else {
  lassign [port_spread $port_registers] early late
  set removed 0
  while {$late > -$early + 20.0 && $removed < 4} {
    set driver [driver_of [[$tree_top findITerm A] getNet]]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
      break
    }
    remove_buffers [get_cells [[$driver getInst] getName]]
    estimate_parasitics -placement
    incr removed
    lassign [port_spread $port_registers] early late
  }
  utl::info FLW 967 [format "Balancing buffers removed ahead of the free registers: %d, port registers %+.1f to %+.1f ps from the mean" \
    $removed $early $late]
}
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts "Before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# HOLD DELAY CELLS
# The platform's don't-use list bars every cell of the 0.67 drive, the kit's
# delay cells HB1xp67 to HB4xp67 among them. Hold repair may take them here and
# after global routing, since one gives the delay of several BUFx2 on less
# area. SETUP_SLACK_MARGIN keeps them off paths that they would take below
# that setup slack.
unset_dont_use [get_lib_cells {HB?xp67_ASAP7_75t_*}]

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set ::hold_buffer_report 4_cts_sram_hold_buffers.txt
source [file join [file dirname [info script]] sram_hold_buffers.tcl]
