# Scan partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=full_load"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 53% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 21400
