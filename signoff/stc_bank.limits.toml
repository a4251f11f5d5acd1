# Segamat-STC bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                     # twice the planned 24,000 instances

[limits]
ir_drop_pct = 0.8                 # the bank's share of 2.4% at virus power (3% at 1.25 times)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 3.0    # one access per cycle
macro_mw.fakeram_32x46 = 1.5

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
