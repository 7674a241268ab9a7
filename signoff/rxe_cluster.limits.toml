# Cluster top: limits from the specification
kind = "block"
kit = "asap7"
# Planned size corrected from the release 1.1 netlist (58,231 counted cells against an estimate of 16,000),
# with the joint transfer of speculative chunks added for release 1.2
cells = 42000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=full_load"
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram_256x128 = 3.0

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ingress, from the adjacent reassembly block
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Match records, to the policy engine across the die
[[timing.port]]
name = "match_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite table port on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Tester pins during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# In-order throughput of the specification: 8 bytes per cycle with chunks of mixed length
[[goal]]
figure = "bench_inorder_bytes_per_cycle"
min = 8.0

# Outline at RTL freeze: partitions at 53% utilization, a 114.7 um spine and an 11.88 um channel
[[goal]]
figure = "die_area_um2"
max = 125400
