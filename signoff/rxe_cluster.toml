include = "signoff/rxe_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/rxe_cluster/synth/rxe_cluster.v"
def = "build/rxe_cluster/final.def"
gds = "build/rxe_cluster/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rxe_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_cluster.shift.sdc"]

# Functional-mode budgets of the pins that the specification leaves out: the scan pins take those of
# the interface beside them on the west edge, and the clocks and resets get the same driver
[[timing.port]]
name = "scan_in[11]"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[11]"
modes = ["func"]
output_ns = [0.0, 0.9]
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The joint transfer's runs and the closing of a flow while its passes run, kept apart from the design's
# twelve; the partition ports of the joint runs are checked by make ci-joint-ports
[[extra_bench]]
top = "rxe_tb"
files = ["tb/rxe_tb.sv"]
plusargs = ["+test=joint", "+test=joint_modes", "+test=rules_cancel"]

# Hardened partition, placed four times
[[macro]]
name = "rxe_scan"
lef = "build/rxe_scan/views/rxe_scan.lef"
gds = "build/rxe_scan/final.gds"
lib = { slow = "build/rxe_scan/views/rxe_scan_slow.lib", typical = "build/rxe_scan/views/rxe_scan_typical.lib", fast = "build/rxe_scan/views/rxe_scan_fast.lib" }

# Kit SRAMs: flow table, held-chunk buffer, gap table, and those inside the partition
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement; the RTL runs the partitions' chains in series and ties the top's own scan_out bits low, and the stitch carries chains 0 to 7 on from u_scan2 through top flops to scan_out"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave takes each beat of a burst as a single access, so bit 0 is never read"

# Resets. The shift mode has no entry: every flop is a scan flop, so that mode only shifts the chains
# and is not searched.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only its own two-flop synchronizer, in the domain that it resets"

# AHB register crossing, fabric to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.cross_req"]
reason = "request of the four-phase handshake; the core acts only on a request that rose after a low"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_reset_sync.second_stage"]
reason = "the core side sees a synchronized copy of the fabric reset, so it can finish an access whose request was dropped"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cross_addr", "u_ahb_slave.cross_write", "u_ahb_slave.cross_wdata"]
reason = "held while the request is high; the core samples them only after its synchronized request has risen"

# AHB register crossing, core to fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage"]
reason = "the fabric side sees a synchronized copy of the core reset, so it ends with ERROR an access that a core reset cut"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.cross_ack", "u_ahb_bridge.core_ready"]
reason = "acknowledge of the handshake, and the core side's ready flag, which falls while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.cross_rdata", "u_ahb_bridge.cross_error"]
reason = "held from the acknowledge until the request falls; the fabric side samples them only after its synchronized acknowledge has risen"

# Power grid feed: bumps on a 50 um grid, VDD and VSS alternating along rows and columns. Each bump
# lands on its own net's M9 strap (VSS at x = 7.08 + 6.25k um, VDD 2.8 um east of it) and is fed at
# three points over its 16 um pad. The columns, at x = 32 to 382 um, are centred on the routed die of
# 407 um; at x = 7 to 357 um the far side of the east partitions read 1.74% of drop (limit 1.7%).
[power]
# The window that test=full_load marks, not the whole run with its reset sweep and table load
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
sources.VDD = [
  ["M9", 34.88, 17.5], ["M9", 34.88, 25.0], ["M9", 34.88, 32.5],
  ["M9", 34.88, 117.5], ["M9", 34.88, 125.0], ["M9", 34.88, 132.5],
  ["M9", 34.88, 217.5], ["M9", 34.88, 225.0], ["M9", 34.88, 232.5],
  ["M9", 84.88, 67.5], ["M9", 84.88, 75.0], ["M9", 84.88, 82.5],
  ["M9", 84.88, 167.5], ["M9", 84.88, 175.0], ["M9", 84.88, 182.5],
  ["M9", 84.88, 267.5], ["M9", 84.88, 275.0], ["M9", 84.88, 282.5],
  ["M9", 134.88, 17.5], ["M9", 134.88, 25.0], ["M9", 134.88, 32.5],
  ["M9", 134.88, 117.5], ["M9", 134.88, 125.0], ["M9", 134.88, 132.5],
  ["M9", 134.88, 217.5], ["M9", 134.88, 225.0], ["M9", 134.88, 232.5],
  ["M9", 184.88, 67.5], ["M9", 184.88, 75.0], ["M9", 184.88, 82.5],
  ["M9", 184.88, 167.5], ["M9", 184.88, 175.0], ["M9", 184.88, 182.5],
  ["M9", 184.88, 267.5], ["M9", 184.88, 275.0], ["M9", 184.88, 282.5],
  ["M9", 234.88, 17.5], ["M9", 234.88, 25.0], ["M9", 234.88, 32.5],
  ["M9", 234.88, 117.5], ["M9", 234.88, 125.0], ["M9", 234.88, 132.5],
  ["M9", 234.88, 217.5], ["M9", 234.88, 225.0], ["M9", 234.88, 232.5],
  ["M9", 284.88, 67.5], ["M9", 284.88, 75.0], ["M9", 284.88, 82.5],
  ["M9", 284.88, 167.5], ["M9", 284.88, 175.0], ["M9", 284.88, 182.5],
  ["M9", 284.88, 267.5], ["M9", 284.88, 275.0], ["M9", 284.88, 282.5],
  ["M9", 334.88, 17.5], ["M9", 334.88, 25.0], ["M9", 334.88, 32.5],
  ["M9", 334.88, 117.5], ["M9", 334.88, 125.0], ["M9", 334.88, 132.5],
  ["M9", 334.88, 217.5], ["M9", 334.88, 225.0], ["M9", 334.88, 232.5],
  ["M9", 384.88, 67.5], ["M9", 384.88, 75.0], ["M9", 384.88, 82.5],
  ["M9", 384.88, 167.5], ["M9", 384.88, 175.0], ["M9", 384.88, 182.5],
  ["M9", 384.88, 267.5], ["M9", 384.88, 275.0], ["M9", 384.88, 282.5],
]
sources.VSS = [
  ["M9", 32.08, 67.5], ["M9", 32.08, 75.0], ["M9", 32.08, 82.5],
  ["M9", 32.08, 167.5], ["M9", 32.08, 175.0], ["M9", 32.08, 182.5],
  ["M9", 32.08, 267.5], ["M9", 32.08, 275.0], ["M9", 32.08, 282.5],
  ["M9", 82.08, 17.5], ["M9", 82.08, 25.0], ["M9", 82.08, 32.5],
  ["M9", 82.08, 117.5], ["M9", 82.08, 125.0], ["M9", 82.08, 132.5],
  ["M9", 82.08, 217.5], ["M9", 82.08, 225.0], ["M9", 82.08, 232.5],
  ["M9", 132.08, 67.5], ["M9", 132.08, 75.0], ["M9", 132.08, 82.5],
  ["M9", 132.08, 167.5], ["M9", 132.08, 175.0], ["M9", 132.08, 182.5],
  ["M9", 132.08, 267.5], ["M9", 132.08, 275.0], ["M9", 132.08, 282.5],
  ["M9", 182.08, 17.5], ["M9", 182.08, 25.0], ["M9", 182.08, 32.5],
  ["M9", 182.08, 117.5], ["M9", 182.08, 125.0], ["M9", 182.08, 132.5],
  ["M9", 182.08, 217.5], ["M9", 182.08, 225.0], ["M9", 182.08, 232.5],
  ["M9", 232.08, 67.5], ["M9", 232.08, 75.0], ["M9", 232.08, 82.5],
  ["M9", 232.08, 167.5], ["M9", 232.08, 175.0], ["M9", 232.08, 182.5],
  ["M9", 232.08, 267.5], ["M9", 232.08, 275.0], ["M9", 232.08, 282.5],
  ["M9", 282.08, 17.5], ["M9", 282.08, 25.0], ["M9", 282.08, 32.5],
  ["M9", 282.08, 117.5], ["M9", 282.08, 125.0], ["M9", 282.08, 132.5],
  ["M9", 282.08, 217.5], ["M9", 282.08, 225.0], ["M9", 282.08, 232.5],
  ["M9", 332.08, 67.5], ["M9", 332.08, 75.0], ["M9", 332.08, 82.5],
  ["M9", 332.08, 167.5], ["M9", 332.08, 175.0], ["M9", 332.08, 182.5],
  ["M9", 332.08, 267.5], ["M9", 332.08, 275.0], ["M9", 332.08, 282.5],
  ["M9", 382.08, 17.5], ["M9", 382.08, 25.0], ["M9", 382.08, 32.5],
  ["M9", 382.08, 117.5], ["M9", 382.08, 125.0], ["M9", 382.08, 132.5],
  ["M9", 382.08, 217.5], ["M9", 382.08, 225.0], ["M9", 382.08, 232.5],
]
