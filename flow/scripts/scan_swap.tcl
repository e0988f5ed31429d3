set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]

# FLOPS
# The two reset synchronizers and the core's acknowledge and not-ready levels
# have an asynchronous clear or preset, which no ASAP7 scan flop offers, so
# they stay out of scan. Every other flop must be a plain DFFHQN by now.
set swaps {}
set kept_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match DFFHQN* $master]} {
    lappend swaps $name
  } elseif {[string match DFFASRHQN* $master]} {
    lappend kept_out $name
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    utl::error FLW 911 "$name ($master) has no scan replacement."
  }
}

# SCAN SWAP
# Each flop is rebuilt under its own name as the SDFH of equal drive. SI is
# held low by one tie cell per 16 flops in name order, so one tie serves bits
# of the same register, until the chains are stitched after placement.
set swapped [dict create]
set tie_net NULL
set count 0
foreach name [lsort -dictionary $swaps] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  regsub {^DFFHQN} $master SDFH scan_name
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable

  if {$count % 16 == 0} {
    set tie_name [format "scan_tie_%d" [expr {$count / 16}]]
    set tie_net [odb::dbNet_create $block $tie_name]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    [$tie findITerm $tie_pin] connect $tie_net
  }
  [$scan findITerm SI] connect $tie_net
  incr count
  dict incr swapped "$master -> $scan_name"
}

# CLOCK GATES
# A gate whose test enable is not on scan_en would stop its chain in shift.
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr rewired
  }
}

# COUNTS
dict for {swap flops} $swapped {
  utl::info FLW 912 "Scan swap $swap: $flops"
}
utl::info FLW 913 "Scan flops [llength $swaps], left out [llength $kept_out] ([join [lsort $kept_out] {, }])"
utl::info FLW 914 "Scan tie cells [expr {($count + 15) / 16}]"
utl::info FLW 915 "Clock gates $gates, test enable moved to scan_en on $rewired"
if {[llength $kept_out] != 6} {
  utl::error FLW 916 "Expected 6 flops with an asynchronous clear or preset outside scan, found [llength $kept_out]."
}
