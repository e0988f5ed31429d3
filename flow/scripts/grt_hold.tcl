# HOLD BY ENDPOINT CLASS
# The extraction takes hold slack off the global-route estimate mostly through
# the clock: the estimate puts register clocks 7 to 32 ps late at FF, by other
# amounts on other branches. On release 1.2's database (make gap-report) the
# gap reached 12.3 ps on scan hops inside one clock branch, 19.2 ps at the SRAM
# inputs and 24.4 ps elsewhere. Hold is therefore repaired once more after
# global routing, class by class from the largest margin down, each keeping
# 0.6 ps over the largest gap of its class: GRT_HOLD_MARGIN in general,
# GRT_HOLD_MARGIN_SRAM at the SRAM inputs and GRT_HOLD_MARGIN_BRANCH on scan
# hops inside a branch. A class waits with its checks disabled until its own
# repair. Like the tree's repair, it may take the kit's delay cells and keeps
# SETUP_SLACK_MARGIN of setup.
# The repair runs in a session of its own on the saved global route: inside
# the global-route stage it placed about 90 buffers a minute, here about 500.
# The general margin at the tree stopped that repair with RSZ-0060, stuck on
# one scan input that the placement estimate could not bring past 5.5 ps, so
# it applies only here, and a repair that runs out of buffers leaves what it
# has done.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] dpl_window.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB?xp67_ASAP7_75t_*}]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing

source [file join [file dirname [info script]] clock_branches.tcl]

proc repair_hold_class { margin } {
  if {[catch {repair_timing -hold -hold_margin $margin -setup_margin $::env(SETUP_SLACK_MARGIN) \
                -max_buffer_percent 10 -verbose} message]} {
    utl::warn FLW 985 "Hold repair at $margin ps stopped early: $message"
  }
}

# Scan hops inside a branch
set branch_hops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [scan_hop_class $inst] in {leaf branch}} {
    lappend branch_hops [string map {\\ {}} [$inst getName]]
  }
}
# The timer's names carry no escapes, and one not found would leave its hop in
# the first class.
set branch_cells [get_cells $branch_hops]
if {[llength $branch_cells] != [llength $branch_hops]} {
  utl::error FLW 990 "Found [llength $branch_cells] of [llength $branch_hops] scan hop cells in the timer."
}

# SRAM inputs
set srams [get_cells -filter "ref_name == fakeram7_256x256" *]
set sram_inputs {}
foreach pin [get_pins -of_objects [lindex $srams 0] -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  if {$name ne "clk"} {
    lappend sram_inputs $name
  }
}
utl::info FLW 988 "Hold classes: [llength $branch_hops] scan hops inside a branch, [llength $sram_inputs] inputs on each of [llength $srams] SRAMs"

# DELAY CELLS ON SHORT NETS
# A hold buffer drives the failing loads of the net that it splits, and the
# kit's delay cells have the weakest drive of its buffers. On the second
# release 1.3 run an HB4xp67 drove 10.2 fF of the row-write broadcast at the
# estimate (244 ps edge at SS) and 11.8 fF in the extraction (285 ps), which
# took setup at SS from +151.0 ps at the estimate to +85.6 ps; the 15 worst
# setup paths at the estimate all ran through such cells. The repair resizes a
# buffer that it has just inserted once its edge passes 80% of the slew limit,
# so in this session the limit is GRT_HOLD_MAX_SLEW, which keeps the delay
# cells on nets of a few femtofarads. The written constraints keep the
# sign-off limit. On the same global route this took the worst setup at SS
# through a delay cell from +151.0 to +169.0 ps and the broadcast's worst from
# +151.0 to +185.6 ps, and the delay cells with an edge over 150 ps at SS from
# 79 to 20, with the hold buffers unchanged at 1,866.
set_max_transition $::env(GRT_HOLD_MAX_SLEW) [current_design]

global_route -start_incremental
set_disable_timing -from CLK -to SI $branch_cells
foreach name $sram_inputs {
  set_disable_timing -from clk -to $name $srams
}
repair_hold_class $::env(GRT_HOLD_MARGIN)
foreach name $sram_inputs {
  unset_disable_timing -from clk -to $name $srams
}
repair_hold_class $::env(GRT_HOLD_MARGIN_SRAM)
unset_disable_timing -from CLK -to SI $branch_cells
repair_hold_class $::env(GRT_HOLD_MARGIN_BRANCH)
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set ::hold_buffer_report 5_1_grt_sram_hold_buffers.txt
source [file join [file dirname [info script]] sram_hold_buffers.tcl]

# Nets that the router would find without a guide stop detailed routing late.
set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 987 "$unguided nets have no global-route guide after the hold repair."
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
