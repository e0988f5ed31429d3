kind = "block"
kit = "asap7"

# The first synthesis at ENGINES = 7 counted 30,638 cells, against about 48,000
# planned. This is a ceiling at twice the counted size, because synthesis
# settings alone move the count by half.
cells = 61000

[limits]
# 3% of the supply at 1.25 times the virus power. Static drop is linear in load
# current, so this is 3% / 1.25 = 2.4% at the virus power that the check simulates.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"

[timing]
max_delay_ns = 1.0

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
load_ff = 5

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 5

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 10

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
load_ff = 10

# EVERY PORT, EVERY MODE
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_min_sustained_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# OUTLINE
# Fixed at RTL freeze: 343.17 x 245.16 um (1.4:1) at 53% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 84131
max = 84132
