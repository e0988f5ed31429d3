# LAYER CAPACITY
# The read buses and the row-write broadcast meet the central channel at the
# mouths of the pair channels, where global routing first overflowed by one
# track in about 150 gcells. M3 to M7 keep 15% of their tracks in reserve in
# place of the platform's 25%, and M2, which also serves the cell pins, keeps
# its 25%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15

# CLOCK SINK SLEW
# Long clock leaf nets broke sign-off's 60 ps clock pin slew at TT and took
# buffers in the ECO. They get them here, before global routing. On the sixth
# run's tree the placement estimate read the three ring_clk nets that the ECO
# split at 72 to 90 ps at the slow corner, and a read_clk leaf of engine 1,
# which the seventh run's ECO split, at 63.5 ps; every other clock net read
# 54 ps or less. In the first release 1.3 run the estimate read the clock pin
# of engine 3's SRAM gate, which ends a long wire from its tap up the tree, at
# 45.5 ps, and the extraction read it over 60 ps. The ECO split that net after
# hold repair, which delayed the engine's SRAM clock and left two wd_in pins at
# -5.9 ps of hold at FF, so nets are split here from 45 ps.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_sink_buffers.tcl]
source [file join [file dirname [info script]] dpl_window.tcl]
if {[split_slow_clock_nets 45.0 12.0 BUFx8_ASAP7_75t_$::env(PRIMARY_VT_TAG)] > 0} {
  detailed_placement
}
