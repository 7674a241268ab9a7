# Vt mix of each level, flat timing and clock skew of the whole cluster

include tools/checks.mk

TIMING := $(B)/timing

# Limits of the specification: SLVT share of the cells, and clock skew across the hierarchy
SLVT_LIMIT_PCT := 35
SKEW_LIMIT_PS := 100

TARGET_CHECKS += target-slvt-rxe_scan target-slvt-rxe_cluster target-flat-slow target-flat-fast
TARGET_SELFTESTS += selftest-slvt selftest-flat

.PHONY: ci-target-slvt-rxe_scan ci-target-slvt-rxe_cluster ci-target-flat-slow ci-target-flat-fast \
  ci-selftest-slvt ci-selftest-flat timing-flat

# ---------------------------------------------------------------- SLVT share
SLVT_DEF_rxe_scan ?= $(SCAN)/final.def
SLVT_DEF_rxe_cluster ?= $(CLUSTER)/final.def

ci-target-slvt-rxe_scan ci-target-slvt-rxe_cluster:
	python3 scripts/check_vt.py $(SLVT_DEF_$(@:ci-target-slvt-%=%)) --limit $(SLVT_LIMIT_PCT) --name $(@:ci-target-slvt-%=%)

ci-selftest-slvt:
	bash scripts/check_vt_selftest.sh $(TIMING)/selftest/slvt $(SLVT_LIMIT_PCT)

# ---------------------------------------------------------------- flat timing
# The whole cluster in one session a corner: the top's netlist and SPEF, the partition's netlist and
# SPEF once for each copy, and the top's functional constraints.
FLAT_SDC ?= constraints/rxe_cluster.func.sdc
FLAT_MACRO_LIBS := $(sort $(SCAN_MACRO_LIBS) $(CLUSTER_MACRO_LIBS))
FLAT_MACRO_LEFS := $(sort $(SCAN_MACRO_LEFS) $(CLUSTER_MACRO_LEFS))
FLAT_LIBS_slow := $(SS_LIBS) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast := $(FF_LIBS) $(FLAT_MACRO_LIBS)

# Development runs (TIMING_SOURCE=estimate) take a saved stage of each level instead, its netlist and
# its placement parasitics, and mark every figure as an estimate. The check proper reads the final files.
TIMING_SOURCE ?= final
TIMING_STAGE ?= place
ESTIMATE := $(TIMING)/estimate/$(TIMING_STAGE)
ifeq ($(TIMING_SOURCE),estimate)
FLAT_TOP_NETLIST ?= $(ESTIMATE)/rxe_cluster.v
FLAT_PARTITION_NETLIST ?= $(ESTIMATE)/rxe_scan.v
FLAT_TOP_SPEF ?= $(ESTIMATE)/rxe_cluster.spef
FLAT_PARTITION_SPEF ?= $(ESTIMATE)/rxe_scan.spef
FLAT_ESTIMATE := 1
FLAT_INPUTS := timing-estimate
else ifeq ($(TIMING_SOURCE),final)
FLAT_TOP_NETLIST ?= $(CLUSTER)/final.v
FLAT_PARTITION_NETLIST ?= $(SCAN)/final.v
FLAT_TOP_SPEF ?= $(CLUSTER)/final.spef
FLAT_PARTITION_SPEF ?= $(SCAN)/final.spef
FLAT_ESTIMATE := 0
FLAT_INPUTS :=
else
$(error TIMING_SOURCE is final or estimate, not $(TIMING_SOURCE))
endif

# One flat session. Sessions wait for each other on a lock, so that the checks that run side by side
# stay within three threads. A SPEF pin or net that the netlist lacks, or a net that is read and not
# driven, fails the run, since the netlists and SPEF files then do not describe one layout.
FLAT_CORNER ?= slow
FLAT_REPORT_DIR ?= $(TIMING)/flat_$(FLAT_CORNER)
timing-flat: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_REPORT_DIR)
	@flock $(TIMING)/session.lock $(call check_pnr_script,flow/scripts/flat_timing.tcl,FLOW_HOME=$(FLOW_HOME) \
	  CORNER=$(FLAT_CORNER) TOP=rxe_cluster PARTITION=rxe_scan CLOCK=core_clk SKEW_LIMIT=$(SKEW_LIMIT_PS) \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(FLAT_MACRO_LEFS)" LIBS="$(FLAT_LIBS_$(FLAT_CORNER))" \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) SDC=$(FLAT_SDC) \
	  ESTIMATE=$(FLAT_ESTIMATE) REPORT_DIR=$(FLAT_REPORT_DIR)) > $(FLAT_REPORT_DIR)/flat.log 2>&1; \
	status=$$?; \
	grep -E "^(FAIL|ESTIMATE|flat timing|setup|hold|core_clk|late|early|skew|path skew|partition|physical|drivers|root gate|port group)|ERROR" \
	  $(FLAT_REPORT_DIR)/flat.log; \
	grep -q "^flat timing" $(FLAT_REPORT_DIR)/flat.log || { tail -20 $(FLAT_REPORT_DIR)/flat.log; status=1; }; \
	spef=$$(grep -cE "$(CHECK_PNR_SPEF_FAULTS)" $(FLAT_REPORT_DIR)/flat.log); \
	if [ "$$spef" -gt 0 ]; then \
	  echo "FAIL: $$spef SPEF pins, nodes or nets that the netlists lack, the first:"; \
	  grep -m 3 -E "$(CHECK_PNR_SPEF_FAULTS)" $(FLAT_REPORT_DIR)/flat.log; status=1; \
	fi; \
	undriven=$$($(call check_pnr_undriven,$(FLAT_REPORT_DIR)/flat.log)); \
	if [ -n "$$undriven" ]; then echo "FAIL: $${undriven%% *} nets are read and driven by nothing, the first $${undriven#* }"; status=1; fi; \
	echo "reports in $(FLAT_REPORT_DIR)"; \
	exit $$status

ci-target-flat-slow ci-target-flat-fast:
	@$(MAKE) --no-print-directory timing-flat FLAT_CORNER=$(@:ci-target-flat-%=%)

# Stand-ins for the final files, remade from a saved stage of each level at every development run.
# The saved databases are no prerequisites, so that these runs never start a layout stage.
.PHONY: timing-estimate
timing-estimate:
	$(call estimate_level,$(SCAN)/$(TIMING_STAGE).odb,$(SS_LIBS) $(SCAN_MACRO_LIBS),$(ESTIMATE)/rxe_scan)
	$(call estimate_level,$(CLUSTER)/$(TIMING_STAGE).odb,$(SS_LIBS) $(CLUSTER_MACRO_LIBS),$(ESTIMATE)/rxe_cluster)

# $(call estimate_level,DB,LIBS,STEM): written under names of the process's own and then moved, since
# both corners' steps may ask for the same files at once
define estimate_level
	@test -f $(1) || { echo "FAIL: no saved stage $(1)"; exit 1; }
	@mkdir -p $(dir $(3)) $(TIMING)
	flock $(TIMING)/session.lock $(call check_pnr_script,flow/scripts/estimate_spef.tcl,FLOW_HOME=$(FLOW_HOME) DB=$(1) LIBS="$(2)" \
	  NETLIST=$(3).v.$$$$ SPEF=$(3).spef.$$$$) > $(3).log.$$$$ 2>&1 || { tail $(3).log.$$$$; exit 1; }; \
	mv $(3).log.$$$$ $(3).log; mv $(3).v.$$$$ $(3).v; mv $(3).spef.$$$$ $(3).spef
endef

# The self-test runs on the inputs of the check, so TIMING_SOURCE=estimate tests it on the estimates.
ci-selftest-flat: $(FLAT_INPUTS)
	bash scripts/flat_timing_selftest.sh $(TIMING)/selftest/flat $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) \
	  $(FLAT_SDC) TIMING_SOURCE=$(TIMING_SOURCE) TIMING_STAGE=$(TIMING_STAGE) FLAT_INPUTS= \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) FLAT_SDC=$(FLAT_SDC)

# ---------------------------------------------------------------- port timing
# Worst path of each interface in the flat sessions of both modes and corners, as the table of the
# integration notes: setup at SS, and hold at the worse of SS and FF.
PORT_TIMING_MODES := func shift
.PHONY: port-timing
port-timing:
	@status=0; \
	for mode in $(PORT_TIMING_MODES); do \
	  for corner in slow fast; do \
	    $(MAKE) --no-print-directory timing-flat FLAT_CORNER=$$corner FLAT_SDC=constraints/rxe_cluster.$$mode.sdc \
	      FLAT_REPORT_DIR=$(TIMING)/ports_$${mode}_$$corner > /dev/null || status=1; \
	  done; \
	done; \
	python3 scripts/port_table.py $(foreach mode,$(PORT_TIMING_MODES),$(mode)=$(TIMING)/ports_$(mode)) || status=1; \
	exit $$status

# ---------------------------------------------------------------- clock arrivals
# Mean clock arrival at the top's registers at SS, TT and FF, and the late arrival at its port
# registers at SS, as the clock table of the integration notes. The sessions run in OpenROAD, as
# sign-off's do, so that the constraints take the mean by sign-off's own method. CLOCK_ARRIVAL_DIR
# puts the logs outside a build folder that is only read.
CLOCK_ARRIVAL_DIR ?= $(TIMING)/clock_arrivals
CLOCK_ARRIVAL_SDC ?= constraints/rxe_cluster.func.sdc
CLOCK_ARRIVAL_CLOCKS := core_clk fabric_clk
CLOCK_ARRIVAL_CORNERS := slow typical fast
CLOCK_ARRIVAL_THREADS ?= 2
CLOCK_ARRIVAL_LEFS := $(TECH_LEF) $(CELL_LEFS) $(CLUSTER_MACRO_LEFS) $(SCAN)/views/rxe_scan.lef
CLOCK_ARRIVAL_LIBS_slow := $(SS_LIBS) $(CLUSTER_MACRO_LIBS) $(SCAN)/views/rxe_scan_slow.lib
CLOCK_ARRIVAL_LIBS_typical := $(TT_LIBS) $(CLUSTER_MACRO_LIBS) $(SCAN)/views/rxe_scan_typical.lib
CLOCK_ARRIVAL_LIBS_fast := $(FF_LIBS) $(CLUSTER_MACRO_LIBS) $(SCAN)/views/rxe_scan_fast.lib

.PHONY: clock-arrivals
clock-arrivals:
	@mkdir -p $(CLOCK_ARRIVAL_DIR)
	@rm -f $(foreach corner,$(CLOCK_ARRIVAL_CORNERS),$(CLOCK_ARRIVAL_DIR)/$(corner).log)
	@status=0; \
	$(foreach corner,$(CLOCK_ARRIVAL_CORNERS),\
	env CORNER=$(corner) DEF=$(CLUSTER)/final.def SPEF=$(CLUSTER)/final.spef SDC=$(CLOCK_ARRIVAL_SDC) \
	  CLOCKS="$(CLOCK_ARRIVAL_CLOCKS)" LEFS="$(CLOCK_ARRIVAL_LEFS)" LIBS="$(CLOCK_ARRIVAL_LIBS_$(corner))" \
	  openroad -no_splash -threads $(CLOCK_ARRIVAL_THREADS) -exit flow/scripts/clock_arrivals.tcl \
	  > $(CLOCK_ARRIVAL_DIR)/$(corner).log 2>&1 || status=1; \
	grep -E "^(FAIL|Error)" $(CLOCK_ARRIVAL_DIR)/$(corner).log; ) \
	python3 scripts/clock_table.py $(CLOCK_ARRIVAL_DIR) $(CLOCK_ARRIVAL_CLOCKS) || status=1; \
	echo "logs in $(CLOCK_ARRIVAL_DIR)"; \
	exit $$status

# ---------------------------------------------------------------- clock gate enables (a report, not a check)
# Setup and hold slack at the enable of every clock gate of the RTL, and the gate's clock arrival, for each
# level at SS and FF on the routed files
GATE_ENABLES := $(TIMING)/gate_enables
GATE_LIBS_rxe_scan_slow := $(SS_LIBS) $(SCAN_MACRO_LIBS)
GATE_LIBS_rxe_scan_fast := $(FF_LIBS) $(SCAN_MACRO_LIBS)
GATE_LIBS_rxe_cluster_slow := $(SS_LIBS) $(CLUSTER_MACRO_LIBS) $(SCAN)/views/rxe_scan_slow.lib
GATE_LIBS_rxe_cluster_fast := $(FF_LIBS) $(CLUSTER_MACRO_LIBS) $(SCAN)/views/rxe_scan_fast.lib

.PHONY: gate-enables
gate-enables:
	@mkdir -p $(GATE_ENABLES)
	@for level in rxe_scan rxe_cluster; do for corner in slow fast; do \
	  case $$level.$$corner in \
	    rxe_scan.slow) libs="$(GATE_LIBS_rxe_scan_slow)";; rxe_scan.fast) libs="$(GATE_LIBS_rxe_scan_fast)";; \
	    rxe_cluster.slow) libs="$(GATE_LIBS_rxe_cluster_slow)";; *) libs="$(GATE_LIBS_rxe_cluster_fast)";; \
	  esac; \
	  flock $(TIMING)/session.lock $(call check_pnr_script,flow/scripts/gate_enables.tcl,FLOW_HOME=$(FLOW_HOME) \
	    DB=$(B)/$$level/final.odb SPEF=$(B)/$$level/final.spef LIBS="$$libs" SDC=constraints/$$level.func.sdc \
	    REPORT=$(GATE_ENABLES)/$$level.$$corner.txt) > $(GATE_ENABLES)/$$level.$$corner.log 2>&1 \
	    || { tail -5 $(GATE_ENABLES)/$$level.$$corner.log; exit 1; }; \
	  echo "$$level $$corner: worst setup $$(awk 'NR>1{print $$2}' $(GATE_ENABLES)/$$level.$$corner.txt | sort -g | head -1) ps," \
	    "worst hold $$(awk 'NR>1{print $$3}' $(GATE_ENABLES)/$$level.$$corner.txt | sort -g | head -1) ps"; \
	done; done
