# Segamat-STC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                     # the top's own: 14,000 estimated, 24,000 at first synthesis, more reorder depth for misses under traffic

[limits]
ir_drop_pct = 1.6                 # the top's share of 2.4% at virus power (3% at 1.25 times), banks in place

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 5.0   # one access per cycle

[timing]
max_delay_ns = 1.0                # clk and ring_clk crossings, asynchronous inputs

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ring and test ports, on their 100 MHz clocks
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional interfaces at 1.0 GHz
[[timing.port]]
name = ["req*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rsp*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["dep_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# every other timed port while shifting at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency measured by the testbench
[[goal]]
figure = "bench_peak_blocks_per_cycle"
min = 1.98

[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 12

# power virus: both request ports every cycle with AXI at full rate (R and W beats together, at most 2 a cycle)
[[goal]]
figure = "bench_virus_blocks_per_cycle"
min = 1.9

[[goal]]
figure = "bench_axi_beats_per_cycle"
min = 1.9
