include = "signoff/rxe_scan.limits.toml"
design = "designs/rxe_scan.json"

[files]
synth = "build/rxe_scan/synth/rxe_scan.v"
def = "build/rxe_scan/final.def"
gds = "build/rxe_scan/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rxe_scan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_scan.shift.sdc"]

# Port budgets: a path across the boundary is registered on both sides, and the top takes 60% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.5333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The joint transfer's runs, kept apart from the design's twelve, around the rest of the cluster as in the bench
[[extra_bench]]
top = "rxe_tb"
files = [
  "rtl/rxe_sync.sv", "rtl/rxe_reset_sync.sv", "rtl/rxe_sram_2048x39.sv", "rtl/rxe_sram_256x256.sv",
  "rtl/rxe_ahb_bridge.sv", "rtl/rxe_ahb_slave.sv", "rtl/rxe_dispatch_records.sv", "rtl/rxe_dispatch_table.sv",
  "rtl/rxe_dispatch.sv", "rtl/rxe_dispatch_ingress.sv", "rtl/rxe_downstream.sv", "rtl/rxe_egress.sv",
  "rtl/rxe_egress_front.sv", "rtl/rxe_gap_replay.sv", "rtl/rxe_gap.sv", "rtl/rxe_match_port.sv",
  "rtl/rxe_flow_core.sv", "rtl/rxe_mbist.sv", "rtl/rxe_regs.sv", "rtl/rxe_cluster.sv", "tb/rxe_tb.sv",
]
plusargs = ["+test=joint", "+test=joint_modes"]

# Kit SRAMs: header banks, transition banks and the chunk buffer
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Top SRAMs, which the testbench simulates around the partition
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement; the RTL ties scan_out low"

# Power of the window that test=full_load marks, not of the whole run with its reset sweep and table load
[power]
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
