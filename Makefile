# Pinedale-RXE build: synthesis, floorplan and placement of the scan partition and the cluster top
# A stage reruns only when the content of its inputs changed (build/LEVEL/*.sum).

B := build
include tools/flow.mk

.PHONY: all synth-scan floorplan-scan place-scan views-scan synth-cluster floorplan-cluster place-cluster ci-flow clean
.DELETE_ON_ERROR:

all: final-scan final-cluster floorplan-picture

# Content sums: a sum file is rewritten only when the listed files change
FORCE:
define content_sum
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@cat $$(sort $(2)) | sha256sum > $$@.new
	@if cmp -s $$@ $$@.new; then rm $$@.new; else mv $$@.new $$@; fi
endef

PACKAGE := rtl/rxe_pkg.sv
WRAPPERS := rtl/rxe_clock_gate.sv rtl/rxe_sync.sv rtl/rxe_reset_sync.sv $(sort $(wildcard rtl/rxe_sram_*.sv))

# ---------------------------------------------------------------- rxe_scan
SCAN := $(B)/rxe_scan
SCAN_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
SCAN_MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram_256x128.lef
SCAN_SOURCES ?= $(PACKAGE) $(WRAPPERS) $(sort $(wildcard rtl/rxe_scan*.sv))
SCAN_LAYOUT := flow/rxe_scan/config.mk flow/scripts/floorplan.py flow/scripts/rxe_scan_floorplan.tcl \
  flow/scripts/rxe_scan_pins.tcl flow/scripts/rxe_scan_macros.tcl flow/scripts/rxe_scan_pdn.tcl \
  flow/scripts/scan_insert.tcl flow/scripts/dont_use.tcl
SCAN_ORFS := $(SCAN)/orfs/results/asap7/rxe_scan/base
# Die at RTL freeze (the outline goal); later RTL growth raises utilization instead
SCAN_OUTLINE := 145.152 146.88

$(eval $(call content_sum,$(SCAN)/synth.sum,$(SCAN_SOURCES) tools/synth.tcl tools/flow.mk constraints/rxe_scan.func.sdc))
$(eval $(call content_sum,$(SCAN)/floorplan.sum,$(SCAN)/synth/rxe_scan.v constraints/rxe_scan.func.sdc $(SCAN_LAYOUT)))
$(eval $(call content_sum,$(SCAN)/place.sum,$(SCAN)/floorplan.odb flow/scripts/scan_stitch.tcl flow/rxe_scan/config.mk))

synth-scan: $(SCAN)/synth/rxe_scan.v
$(SCAN)/synth/rxe_scan.v: $(SCAN)/synth.sum
	$(call synthesize,rxe_scan,$(SCAN)/synth,$(SCAN_SOURCES),constraints/rxe_scan.func.sdc,$(SCAN_MACRO_LIBS),$(SCAN_MACRO_LEFS))

floorplan-scan: $(SCAN)/floorplan.odb
$(SCAN)/floorplan.odb: $(SCAN)/floorplan.sum
	python3 flow/scripts/floorplan.py partition --netlist $(SCAN)/synth/rxe_scan.v --top rxe_scan \
	  --lef $(CELL_LEFS) $(SCAN_MACRO_LEFS) --outline $(SCAN_OUTLINE) --out $(SCAN)/floorplan.mk
	rm -rf $(SCAN)/orfs
	$(call orfs,rxe_scan,$(SCAN)/synth/rxe_scan.v,do-yosys do-1_synth do-floorplan)
	cp $(SCAN_ORFS)/2_floorplan.odb $@
	$(call pnr_script,flow/scripts/write_def.tcl,DB=$@ DEF=$(SCAN)/floorplan.def)

place-scan: $(SCAN)/place.odb
$(SCAN)/place.odb: $(SCAN)/place.sum
	$(call orfs,rxe_scan,$(SCAN)/synth/rxe_scan.v,do-place do-3_6_place_repair_timing)
	cp $(SCAN_ORFS)/3_6_place_repair_timing.odb $@
	$(call pnr_script,flow/scripts/write_def.tcl,DB=$@ DEF=$(SCAN)/place.def VERILOG=$(SCAN)/place.v)
	$(call pnr_script,flow/scripts/report_place.tcl,DB=$@ SDC=$(abspath constraints/rxe_scan.func.sdc) \
	  LIBS="$(SS_LIBS) $(SCAN_MACRO_LIBS)" REPORT=$(SCAN)/place.rpt)
	$(call pnr_script,flow/scripts/route_check.tcl,DB=$@ TOP_LAYER=M6 REPORT=$(SCAN)/congestion.rpt) > $(SCAN)/route_check.log 2>&1
	@grep "Total  \|GRT-9011" $(SCAN)/route_check.log || true
	$(call picture,$(SCAN)/place.def,$(CELL_LEFS) $(SCAN_MACRO_LEFS),$(SCAN)/place.png)

# Chain lengths for the top's stitch, written by the partition's own
$(SCAN)/scan_chains.txt: $(SCAN)/place.odb
	@test -s $@ || { echo "ERROR the partition's placement wrote no $@"; exit 1; }

# Views for the top, one corner a session, from the constraints without drivers.
# They come from the routed partition; SCAN_VIEWS_FROM=place takes the placed one, on estimated wires.
SCAN_VIEWS_FROM ?= final
ifeq ($(SCAN_VIEWS_FROM),final)
SCAN_VIEW_INPUT := $(SCAN)/final.def
SCAN_VIEW_SETTINGS := DB=$(SCAN)/final.odb SPEF=$(SCAN)/final.spef
else
SCAN_VIEW_INPUT := $(SCAN)/place.odb
SCAN_VIEW_SETTINGS := DB=$(SCAN)/place.odb
endif
SCAN_VIEW_COMMON := $(SCAN_VIEW_SETTINGS) SDC=$(abspath constraints/rxe_scan.func.sdc) RXE_VIEW_SDC=1 CELL=rxe_scan

views-scan: $(SCAN)/views/rxe_scan.lef $(SCAN)/views/rxe_scan_fast.lib $(SCAN)/views/rxe_scan_typical.lib
$(SCAN)/views/rxe_scan.lef: $(SCAN_VIEW_INPUT) flow/scripts/write_views.tcl
	@mkdir -p $(dir $@)
	$(call pnr_script,flow/scripts/write_views.tcl,$(SCAN_VIEW_COMMON) \
	  LIBS="$(SS_LIBS) $(SCAN_MACRO_LIBS)" LIBRARY=rxe_scan_slow LIB=$(SCAN)/views/rxe_scan_slow.lib LEF=$@)
$(SCAN)/views/rxe_scan_fast.lib: $(SCAN_VIEW_INPUT) flow/scripts/write_views.tcl
	@mkdir -p $(dir $@)
	$(call pnr_script,flow/scripts/write_views.tcl,$(SCAN_VIEW_COMMON) \
	  LIBS="$(FF_LIBS) $(SCAN_MACRO_LIBS)" LIBRARY=rxe_scan_fast LIB=$@)
$(SCAN)/views/rxe_scan_typical.lib: $(SCAN_VIEW_INPUT) flow/scripts/write_views.tcl
	@mkdir -p $(dir $@)
	$(call pnr_script,flow/scripts/write_views.tcl,$(SCAN_VIEW_COMMON) \
	  LIBS="$(TT_LIBS) $(SCAN_MACRO_LIBS)" LIBRARY=rxe_scan_typical LIB=$@)

# ---------------------------------------------------------------- rxe_cluster
# The top is synthesized with rxe_scan as a black box and laid out on the partition's views.
CLUSTER := $(B)/rxe_cluster
CLUSTER_MACRO_LIBS := $(LIB_DIR)/fakeram7_2048x39.lib $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib
CLUSTER_MACRO_LEFS := $(LEF_DIR)/fakeram7_2048x39.lef $(LEF_DIR)/fakeram7_256x256.lef $(LEF_DIR)/fakeram_256x128.lef
CLUSTER_SOURCES ?= $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
CLUSTER_VIEWS := $(SCAN)/views/rxe_scan.lef $(SCAN)/views/rxe_scan_fast.lib $(SCAN)/views/rxe_scan_typical.lib
CLUSTER_LAYOUT := flow/rxe_cluster/config.mk flow/scripts/floorplan.py flow/scripts/rxe_cluster_floorplan.tcl \
  flow/scripts/rxe_cluster_pins.tcl flow/scripts/rxe_cluster_macros.tcl flow/scripts/rxe_cluster_pdn.tcl \
  flow/scripts/scan_insert.tcl flow/scripts/dont_use.tcl
CLUSTER_ORFS := $(CLUSTER)/orfs/results/asap7/rxe_cluster/base
# Spine at RTL freeze, which with the partitions and the channel gives the outline goal
CLUSTER_SPINE := 114.696

$(eval $(call content_sum,$(CLUSTER)/synth.sum,$(CLUSTER_SOURCES) tools/synth.tcl tools/flow.mk constraints/rxe_cluster.func.sdc))
$(eval $(call content_sum,$(CLUSTER)/floorplan.sum,$(CLUSTER)/synth/rxe_cluster.v constraints/rxe_cluster.func.sdc $(CLUSTER_VIEWS) $(CLUSTER_LAYOUT)))
$(eval $(call content_sum,$(CLUSTER)/place.sum,$(CLUSTER)/floorplan.odb flow/scripts/scan_stitch.tcl flow/rxe_cluster/config.mk \
  $(SCAN)/scan_chains.txt))

synth-cluster: $(CLUSTER)/synth/rxe_cluster.v
$(CLUSTER)/synth/rxe_cluster.v: $(CLUSTER)/synth.sum
	$(call synthesize,rxe_cluster,$(CLUSTER)/synth,$(CLUSTER_SOURCES),constraints/rxe_cluster.func.sdc,$(CLUSTER_MACRO_LIBS),$(CLUSTER_MACRO_LEFS),rxe_scan)

floorplan-cluster: $(CLUSTER)/floorplan.odb
$(CLUSTER)/floorplan.odb: $(CLUSTER)/floorplan.sum
	python3 flow/scripts/floorplan.py top --netlist $(CLUSTER)/synth/rxe_cluster.v --top rxe_cluster \
	  --lef $(CELL_LEFS) $(CLUSTER_MACRO_LEFS) $(SCAN)/views/rxe_scan.lef --spine $(CLUSTER_SPINE) --out $(CLUSTER)/floorplan.mk
	rm -rf $(CLUSTER)/orfs
	$(call orfs,rxe_cluster,$(CLUSTER)/synth/rxe_cluster.v,do-yosys do-1_synth do-floorplan)
	cp $(CLUSTER_ORFS)/2_floorplan.odb $@
	$(call pnr_script,flow/scripts/write_def.tcl,DB=$@ DEF=$(CLUSTER)/floorplan.def)

place-cluster: $(CLUSTER)/place.odb
$(CLUSTER)/place.odb: $(CLUSTER)/place.sum
	$(call orfs,rxe_cluster,$(CLUSTER)/synth/rxe_cluster.v,do-place do-3_6_place_repair_timing)
	cp $(CLUSTER_ORFS)/3_6_place_repair_timing.odb $@
	$(call pnr_script,flow/scripts/write_def.tcl,DB=$@ DEF=$(CLUSTER)/place.def VERILOG=$(CLUSTER)/place.v)
	$(call pnr_script,flow/scripts/report_place.tcl,DB=$@ SDC=$(abspath constraints/rxe_cluster.func.sdc) \
	  LIBS="$(SS_LIBS) $(CLUSTER_MACRO_LIBS) $(SCAN)/views/rxe_scan_slow.lib" REPORT=$(CLUSTER)/place.rpt)
	$(call pnr_script,flow/scripts/route_check.tcl,DB=$@ TOP_LAYER=M7 REPORT=$(CLUSTER)/congestion.rpt) > $(CLUSTER)/route_check.log 2>&1
	@grep "Total  \|GRT-9011" $(CLUSTER)/route_check.log || true
	$(call picture,$(CLUSTER)/place.def,$(CELL_LEFS) $(CLUSTER_MACRO_LEFS) $(SCAN)/views/rxe_scan.lef,$(CLUSTER)/place.png)

# Clock tree, routing and GDS of each level
include flow/layout_stages.mk
include flow/rxe_scan/layout.mk
include flow/rxe_cluster/layout.mk

# Floorplan picture of the routed top: partitions, SRAMs and the channel, without wires, straps or fill
PYTHON_EXE ?= python3
.PHONY: floorplan-picture
floorplan-picture: $(CLUSTER)/floorplan.png
$(CLUSTER)/floorplan.png: $(CLUSTER)/final.def $(SCAN)/final.def flow/scripts/floorplan_picture.py
	$(PYTHON_EXE) flow/scripts/floorplan_picture.py --top-def $(CLUSTER)/final.def --partition-def $(SCAN)/final.def \
	  --lef $(CLUSTER_MACRO_LEFS) $(SCAN_MACRO_LEFS) $(SCAN)/views/rxe_scan.lef --png $@

# Sign-off of both levels from what make built: the partition first, since the top's levels check
# reads its verdict, then the project's checks on the routed netlists
SIGNOFF_JOBS ?= 10
.PHONY: signoff signoff-release
signoff: all
	@status=0; \
	signoff run signoff/rxe_scan.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/rxe_cluster.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory drop-maps handoff || status=1; \
	exit $$status

# The release bars on a signed-off level
signoff-release:
	@status=0; \
	for level in rxe_scan rxe_cluster; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --release --out $(B)/release/$$level || status=1; \
	done; \
	exit $$status

include flow/handoff.mk

# ---------------------------------------------------------------- checks for CI
ci-flow: place-scan
	$(call pnr_script,flow/scripts/check_place.tcl,DB=$(SCAN)/place.odb SDC=$(abspath constraints/rxe_scan.func.sdc) \
	  LIBS="$(SS_LIBS) $(SCAN_MACRO_LIBS)")

# Steps of make ci
include ci.mk
include checks.mk

# Layout picture with the open tools
define picture
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) LEFS="$(2)" DEF=$(abspath $(1)) PNG=$(abspath $(3)) \
	  openroad -no_splash -exit flow/scripts/picture.tcl > $(3).log 2>&1 || { tail $(3).log; exit 1; }
endef

clean:
	rm -rf $(SCAN) $(B)/rxe_cluster
