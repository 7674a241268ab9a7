# Cluster top rxe_cluster: spine logic, three SRAMs and four placed copies of rxe_scan

export DESIGN_NAME = rxe_cluster
export DESIGN_NICKNAME = rxe_cluster
export PLATFORM = asap7

# Design
export VERILOG_FILES = $(RXE_NETLIST)
export SYNTH_NETLIST_FILES = $(RXE_NETLIST)
export SDC_FILE = $(RXE_ROOT)/constraints/rxe_cluster.func.sdc
export RXE_SDC = $(SDC_FILE)

# Libraries: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export RXE_VIEWS = $(RXE_BUILD)/../rxe_scan/views
export RXE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(RXE_VIEWS)/rxe_scan.lef
export ADDITIONAL_LIBS = $(RXE_MACRO_LIBS) $(RXE_VIEWS)/rxe_scan_slow.lib
export ADDITIONAL_GDS = $(RXE_BUILD)/../rxe_scan/final.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RXE_MACRO_LIBS) $(RXE_VIEWS)/rxe_scan_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RXE_MACRO_LIBS) $(RXE_VIEWS)/rxe_scan_fast.lib

# Floorplan
include $(RXE_BUILD)/floorplan.mk
export PRE_FLOORPLAN_TCL = $(RXE_ROOT)/flow/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = $(RXE_ROOT)/flow/scripts/rxe_cluster_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RXE_ROOT)/flow/scripts/rxe_cluster_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(RXE_ROOT)/flow/scripts/rxe_cluster_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Open east end of the channel, in um from the die edge, where the match port's registers are placed
export RXE_MATCH_STAGE = 12.0

# Scan: every flop is on a chain, and no chain ends on a synchronizer's first stage. Behind the
# partitions, chains 0 to 7 take enough of the top's core flops to match 8 to 10, from stripes on
# the spine's east side.
export RXE_SYNC_FIRST = *first_stage*
export RXE_SCAN_CHAINS = core_clk {8 9 10 0 1 2 3 4 5 6 7} fabric_clk {11}
export RXE_PARTITION_ORDER = u_scan0 u_scan1 u_scan3 u_scan2
export RXE_PARTITION_CHAINS = 0 1 2 3 4 5 6 7
export RXE_PARTITION_LENGTHS = $(RXE_BUILD)/../rxe_scan/scan_chains.txt

# Placement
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
# Leaves aim at 70 ps at SS, where the builder's own aim was 37.5 ps. Sign-off holds clock pins to
# 60 ps at typical, and the trees gave about 0.72 of the SS slew at typical, so about 50 ps is
# expected. Larger leaf clusters need fewer and smaller buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 70
# The SRAMs' clock buffers hung beside their leaves left the held-buffer SRAM 28 ps after the latest
# register (flat skew 108.8 ps at SS), so they take their clock one level above the leaf's driver.
# The partitions' SRAMs stay at their leaves, since they are early in the flat tree already.
export RXE_SRAM_CLOCK_UP = 1
# scan_en reaches 17,800 flops here; later repairs removed part of its tree (137 SE pins over the
# slew limit at sign-off), so the tree is kept once built
export RXE_KEEP_SCAN_TREE = 1

# Routing ECO: flat timing with the partitions' own wires read the top's worst path 40 ps worse than
# the top alone on the partitions' views
export RXE_ECO_SETUP_MARGIN = 25
export RXE_ECO_HOLD_MARGIN = 5
# The match port's registers sit beside match_ready, whose hold path is short. Flat timing's mean
# clock arrival, partitions' registers included, was 32 ps earlier at SS than this level's own, so
# match_ready is repaired as if its hold budget were shorter. The ingress inputs are left out,
# since the same margin there took about 70 ps of flat setup from in_valid. At 35 ps the hold
# buffers took 8 ps more than the setup budget of match_ready, and flat hold kept 41 ps.
export RXE_ECO_HOLD_CLOCK = core_clk
export RXE_ECO_HOLD_INPUTS = match_ready
export RXE_ECO_INPUT_HOLD_MARGIN = 20
# The routed scan_en wires east of the spine left 19 SE pins over the slew limit
export RXE_ECO_PRE_TCL = $(RXE_ROOT)/flow/scripts/eco_scan_enable.tcl

# Final report: M8 and M9 carry only the grid and need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(RXE_ROOT)/flow/scripts/rxe_cluster_layer_rc.tcl
