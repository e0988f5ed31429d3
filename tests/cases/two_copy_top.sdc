# CORE_CLK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# RING_CLK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

set_propagated_clock [all_clocks]

# MODE
# Functional mode holds scan_en low, as in the copies' own constraints. It is
# the test enable of every clock gate and idles the SRAMs.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# CROSSINGS INSIDE THE COPIES
# The copies' own bounds, as their constraints give them. Ring to core data is
# held while the request is high and copied only after the synchronized
# request, and core to ring data is held while the acknowledge is high, so one
# core period keeps every bit ahead of its copy.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are unrelated, so hold across the crossing has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# TOP PORTS
# The top's own ports take no delay, so the ring hop and the top registers are
# the only paths between the copies that are timed.
