# Scan partition rxe_scan, hardened once and placed four times

export DESIGN_NAME = rxe_scan
export DESIGN_NICKNAME = rxe_scan
export PLATFORM = asap7

# Design
export VERILOG_FILES = $(RXE_NETLIST)
export SYNTH_NETLIST_FILES = $(RXE_NETLIST)
export SDC_FILE = $(RXE_ROOT)/constraints/rxe_scan.func.sdc
export RXE_SDC = $(SDC_FILE)

# Libraries: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(RXE_ROOT)/flow/scripts/dont_use.tcl
include $(RXE_BUILD)/floorplan.mk
export POST_FLOORPLAN_TCL = $(RXE_ROOT)/flow/scripts/rxe_scan_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RXE_ROOT)/flow/scripts/rxe_scan_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(RXE_ROOT)/flow/scripts/rxe_scan_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export RXE_SCAN_CHAINS = core_clk {0 1 2 3 4 5 6 7}
export RXE_SCAN_LENGTHS = $(RXE_BUILD)/scan_chains.txt
export POST_GLOBAL_PLACE_TCL = $(RXE_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(RXE_ROOT)/flow/scripts/dont_use.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Clock tree
export PRE_CTS_TCL = $(RXE_ROOT)/flow/scripts/cts_detach_srams.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RXE_ROOT)/flow/scripts/cts_post.tcl

# scan_en reaches every flop here too. With the tree left to later repairs, routing left 9 SE pins
# of the chunk buffer at 383 ps of slew against 320 at SS, so the tree is kept once built and
# repaired again on the routed wires
export RXE_KEEP_SCAN_TREE = 1
export RXE_ECO_PRE_TCL = $(RXE_ROOT)/flow/scripts/eco_scan_enable.tcl

# Routing ECO: hold inside the partition reads 4 to 6 ps worse in flat timing
export RXE_ECO_SETUP_MARGIN = 10
export RXE_ECO_HOLD_MARGIN = 8
