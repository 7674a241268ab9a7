# Hand-off views of both levels from the routed and extracted databases

HANDOFF := $(B)/handoff
HANDOFF_KINDS := .gds .lef _slow.lib _typical.lib _fast.lib .v _power.v .spef .func.sdc .shift.sdc
handoff_files = $(foreach kind,$(HANDOFF_KINDS),$(HANDOFF)/$(1)/$(1)$(kind))
handoff_written = @test -s $(1) || { echo "$(1) was not written"; exit 1; }

SCAN_HANDOFF := $(HANDOFF)/rxe_scan
CLUSTER_HANDOFF := $(HANDOFF)/rxe_cluster

.PHONY: handoff
handoff: $(SCAN_HANDOFF)/manifest.txt $(CLUSTER_HANDOFF)/manifest.txt

# Copies of the final files
# The SRAMs of the kit have no layout, so they stay empty references in both GDS files.
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(2)/final.def flow/scripts/gds_cells.py
	@mkdir -p $$(@D)
	cp $(2)/final.gds $$@
	python3 flow/scripts/gds_cells.py $$@ --top $(1) --allow-empty 'fakeram*' $(3)

$(HANDOFF)/$(1)/$(1).v: $(2)/final.def
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@
	$$(call handoff_written,$$@)

$(HANDOFF)/$(1)/$(1).spef: $(2)/final.def
	@mkdir -p $$(@D)
	cp $(2)/final.spef $$@
	$$(call handoff_written,$$@)

$(HANDOFF)/$(1)/$(1)_power.v: $(2)/final.def flow/scripts/write_power_netlist.tcl
	@mkdir -p $$(@D)
	$$(call pnr_script,flow/scripts/write_power_netlist.tcl,DB=$(2)/final.odb VERILOG=$$@)
	$$(call handoff_written,$$@)
endef
$(eval $(call handoff_copies,rxe_scan,$(SCAN)))
$(eval $(call handoff_copies,rxe_cluster,$(CLUSTER),--merged rxe_scan))

# Constraints of each mode, with the port budgets resolved on the routed clock tree
# $(1) level, $(2) build folder, $(3) mode, $(4) slow models of the macros, $(5) fast ones
define handoff_mode
$(HANDOFF)/$(1)/$(1).$(3).sdc: $(2)/final.def constraints/$(1).$(3).sdc flow/scripts/write_mode_sdc.tcl
	@mkdir -p $$(@D)
	$$(call pnr_script,flow/scripts/write_mode_sdc.tcl,DB=$(2)/final.odb SPEF=$(2)/final.spef \
	  SDC=$(abspath constraints/$(1).$(3).sdc) SLOW_LIBS="$(SS_LIBS) $(4)" FAST_LIBS="$(FF_LIBS) $(5)" OUT=$$@)
	$$(call handoff_written,$$@)
endef
$(foreach mode,func shift,$(eval $(call handoff_mode,rxe_scan,$(SCAN),$(mode),$(SCAN_MACRO_LIBS),$(SCAN_MACRO_LIBS))))
$(foreach mode,func shift,$(eval $(call handoff_mode,rxe_cluster,$(CLUSTER),$(mode),\
  $(CLUSTER_MACRO_LIBS) $(SCAN)/views/rxe_scan_slow.lib,$(CLUSTER_MACRO_LIBS) $(SCAN)/views/rxe_scan_fast.lib)))

# Partition LEF and timing models: the views that the top was built on
$(SCAN_HANDOFF)/rxe_scan.lef $(SCAN_HANDOFF)/rxe_scan_slow.lib &: $(SCAN)/views/rxe_scan.lef
	@test "$(SCAN_VIEWS_FROM)" = final || { echo "hand-off views come from the routed partition only"; exit 1; }
	@mkdir -p $(SCAN_HANDOFF)
	cp $(SCAN)/views/rxe_scan.lef $(SCAN)/views/rxe_scan_slow.lib $(SCAN_HANDOFF)/
	$(call handoff_written,$(SCAN_HANDOFF)/rxe_scan.lef)
	$(call handoff_written,$(SCAN_HANDOFF)/rxe_scan_slow.lib)

$(SCAN_HANDOFF)/rxe_scan_%.lib: $(SCAN)/views/rxe_scan_%.lib
	@test "$(SCAN_VIEWS_FROM)" = final || { echo "hand-off views come from the routed partition only"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_written,$@)

# Top LEF and timing models, one corner a session
# The top's constraints always set an input driver, which the model would count into every arc,
# so the models read a copy without it.
CLUSTER_VIEW_SDC := $(HANDOFF)/work/rxe_cluster.views.sdc
$(CLUSTER_VIEW_SDC): constraints/rxe_cluster.func.sdc
	@mkdir -p $(@D)
	sed "/^[[:space:]]*set_driving_cell[[:space:]]/d" $< > $@
	! grep -n "set_driving_cell" $@

CLUSTER_HANDOFF_VIEW := $(CLUSTER)/final.def $(CLUSTER_VIEW_SDC) flow/scripts/write_views.tcl
CLUSTER_VIEW_COMMON := DB=$(CLUSTER)/final.odb SPEF=$(CLUSTER)/final.spef SDC=$(abspath $(CLUSTER_VIEW_SDC)) CELL=rxe_cluster

$(CLUSTER_HANDOFF)/rxe_cluster.lef $(CLUSTER_HANDOFF)/rxe_cluster_slow.lib &: $(CLUSTER_HANDOFF_VIEW) $(SCAN)/views/rxe_scan.lef
	@mkdir -p $(CLUSTER_HANDOFF)
	$(call pnr_script,flow/scripts/write_views.tcl,$(CLUSTER_VIEW_COMMON) \
	  LIBS="$(SS_LIBS) $(CLUSTER_MACRO_LIBS) $(SCAN)/views/rxe_scan_slow.lib" \
	  LIBRARY=rxe_cluster_slow LIB=$(CLUSTER_HANDOFF)/rxe_cluster_slow.lib LEF=$(CLUSTER_HANDOFF)/rxe_cluster.lef)
	$(call handoff_written,$(CLUSTER_HANDOFF)/rxe_cluster.lef)
	$(call handoff_written,$(CLUSTER_HANDOFF)/rxe_cluster_slow.lib)

$(CLUSTER_HANDOFF)/rxe_cluster_typical.lib: $(CLUSTER_HANDOFF_VIEW) $(SCAN)/views/rxe_scan_typical.lib
	@mkdir -p $(@D)
	$(call pnr_script,flow/scripts/write_views.tcl,$(CLUSTER_VIEW_COMMON) \
	  LIBS="$(TT_LIBS) $(CLUSTER_MACRO_LIBS) $(SCAN)/views/rxe_scan_typical.lib" LIBRARY=rxe_cluster_typical LIB=$@)
	$(call handoff_written,$@)

$(CLUSTER_HANDOFF)/rxe_cluster_fast.lib: $(CLUSTER_HANDOFF_VIEW) $(SCAN)/views/rxe_scan_fast.lib
	@mkdir -p $(@D)
	$(call pnr_script,flow/scripts/write_views.tcl,$(CLUSTER_VIEW_COMMON) \
	  LIBS="$(FF_LIBS) $(CLUSTER_MACRO_LIBS) $(SCAN)/views/rxe_scan_fast.lib" LIBRARY=rxe_cluster_fast LIB=$@)
	$(call handoff_written,$@)

# Read-back of the LEF and models, then the manifest
# Every listed file must exist and be non-empty, or the manifest is not written.
define handoff_manifest
$(HANDOFF)/$(1)/manifest.txt: $(call handoff_files,$(1)) flow/scripts/read_views.tcl
	@mkdir -p $(HANDOFF)/work
	TECH_LEF=$(TECH_LEF) LEF=$(HANDOFF)/$(1)/$(1).lef CELL=$(1) \
	  LIBS="$(foreach corner,slow typical fast,$(HANDOFF)/$(1)/$(1)_$(corner).lib)" \
	  openroad -no_splash -exit flow/scripts/read_views.tcl > $(HANDOFF)/work/$(1).read_views.log 2>&1 \
	  || { tail $(HANDOFF)/work/$(1).read_views.log; exit 1; }
	@grep -h "^$(1)" $(HANDOFF)/work/$(1).read_views.log
	cd $$(@D) && { printf "%-24s %12s  %s\n" file bytes sha256; for file in $(HANDOFF_KINDS:%=$(1)%); do \
	  test -s $$$$file || { echo "$$(@D)/$$$$file is missing or empty" >&2; exit 1; }; \
	  printf "%-24s %12s  %s\n" $$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum < $$$$file | cut -d" " -f1); \
	done; } > manifest.txt.new
	mv $$(@D)/manifest.txt.new $$@
	@cat $$@
endef
$(eval $(call handoff_manifest,rxe_scan))
$(eval $(call handoff_manifest,rxe_cluster))
