# Idle and partial standard-cell power against full load, and the static drop of both levels added

include tools/power.mk
include tools/checks.mk

POWER := $(B)/power

# Limits of the specification
IDLE_LIMIT_PCT := 15
PARTIAL_LIMIT_PCT := 35
IR_LIMIT_PCT := 3
IR_POWER_SCALE := 1.25
MACRO_MW := fakeram_256x64=2 fakeram_256x128=3 fakeram7_256x256=5 fakeram7_2048x39=4

# Share of the standard cells' pins that a dump must annotate, as sign-off asks of its own workload
MIN_ANNOTATED_PCT := 95

TARGET_CHECKS += target-power-ratio target-ir-sum
TARGET_SELFTESTS += selftest-power-ratio selftest-ir-sum

.PHONY: ci-target-power-ratio ci-target-ir-sum ci-selftest-power-ratio ci-selftest-ir-sum power-inputs \
  power-reports power-ir-reports power-selftest-reports

# Inputs: the final files. Development runs (POWER_STAGE=place) take the placed databases with
# placement parasitics, and every figure they give is marked as an estimate.
POWER_STAGE ?= final
ifeq ($(POWER_STAGE),final)
POWER_ESTIMATE := 0
else
POWER_ESTIMATE := 1
endif
POWER_SCAN_DEF ?= $(SCAN)/$(POWER_STAGE).def
POWER_SCAN_NETLIST ?= $(SCAN)/$(POWER_STAGE).v
POWER_SCAN_SPEF ?= $(SCAN)/final.spef
POWER_CLUSTER_DEF ?= $(CLUSTER)/$(POWER_STAGE).def
POWER_CLUSTER_NETLIST ?= $(CLUSTER)/$(POWER_STAGE).v
POWER_CLUSTER_SPEF ?= $(CLUSTER)/final.spef
POWER_SCAN_VIEWS ?= $(SCAN)/views/rxe_scan.lef $(SCAN)/views/rxe_scan_typical.lib

PW := $(POWER)/$(POWER_STAGE)
IN := $(PW)/in
POWER_TESTS := idle partial full_load
COPIES := u_scan0 u_scan1 u_scan2 u_scan3
ACTIVITY_BENCH := rxe_activity/bench
BENCH_SCOPE := $(ACTIVITY_BENCH)/dut
POWER_PERIOD := 0.8889

# Every step works on copies, so that a layout run may rewrite the originals meanwhile. A copy is
# replaced only when its content changed, which keeps later steps up to date.
POWER_COPIES := $(POWER_SCAN_DEF):rxe_scan.def $(POWER_SCAN_NETLIST):rxe_scan.v \
  $(POWER_CLUSTER_DEF):rxe_cluster.def $(POWER_CLUSTER_NETLIST):rxe_cluster.v \
  $(join $(POWER_SCAN_VIEWS),:rxe_scan.lef :rxe_scan_typical.lib) \
  $(if $(filter 0,$(POWER_ESTIMATE)),$(POWER_SCAN_SPEF):rxe_scan.spef $(POWER_CLUSTER_SPEF):rxe_cluster.spef)

power-inputs:
	@mkdir -p $(IN)
	@for pair in $(POWER_COPIES); do \
	  from=$${pair%%:*}; to=$(IN)/$${pair##*:}; \
	  test -s $$from || { echo "FAIL: no $$from"; exit 1; }; \
	  cmp -s $$from $$to || cp $$from $$to || exit 1; \
	done

# ---------------------------------------------------------------- activity
# The RTL run of each test gives the window (its FIGURE lines). Its log is replaced only when the
# window moved, so that an RTL edit alone does not repeat the netlist runs. The netlist run dumps
# the nets of the top and of every partition copy over that window, and must show the same window
# and pass.
POWER_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
POWER_RAMS := fakeram_256x64 fakeram_256x128 fakeram7_2048x39 fakeram7_256x256
POWER_RAM_MODELS := $(POWER_RAMS:%=$(PW)/fakeram/%.v)
POWER_MODEL_LIBS := $(TT_LIBS)

# The kit's models OR each write into the old word; the copies store the written word
$(PW)/fakeram/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@.new
	grep -q 'mem\[addr_in\] <= wd_in;' $@.new
	mv $@.new $@

$(PW)/cells.v: scripts/sim_cell_models.py
	@mkdir -p $(@D)
	python3 scripts/sim_cell_models.py --lib $(POWER_MODEL_LIBS) --lef $(CELL_LEFS) --out $@

$(PW)/rtl/files.f: $(POWER_RTL) $(POWER_RAM_MODELS) tb/rxe_tb.sv tb/models/ICGx2_ASAP7_75t_R.sv
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(POWER_RTL) $(POWER_RAM_MODELS) tb/models/ICGx2_ASAP7_75t_R.sv tb/rxe_tb.sv) > $@

.SECONDARY: $(POWER_TESTS:%=$(PW)/rtl/%.log)
$(PW)/rtl/%.log: $(PW)/rtl/files.f tests/cases/%.hex
	$(call activity_rtl_run,$<,rxe_tb,+test=$* +seed=$(ACTIVITY_SEED) +period_ns=$(POWER_PERIOD),$@.run) || true
	python3 scripts/power_targets.py window $@.run $* > $@.window
	@if [ -f $@ ] && python3 scripts/power_targets.py window $@ $* | cmp -s - $@.window; then \
	  echo "window of test=$* unchanged, dump kept"; rm $@.run; else mv $@.run $@; fi

$(PW)/sim/files.f: $(PW)/cells.v $(POWER_RAM_MODELS) $(IN)/rxe_scan.v $(IN)/rxe_cluster.v tb/rxe_tb.sv tb/rxe_activity.sv
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(PW)/cells.v $(POWER_RAM_MODELS) $(IN)/rxe_scan.v $(IN)/rxe_cluster.v \
	  tb/rxe_tb.sv tb/rxe_activity.sv) > $@

$(PW)/sim/%.vcd: $(PW)/rtl/%.log $(PW)/sim/files.f
	@window=$$(python3 scripts/power_targets.py window $< $*) || { echo "$$window"; exit 1; }; \
	set -- $$window; start=$$(date +%s); \
	$(call activity_netlist_run,$(PW)/sim/files.f,rxe_activity,rxe_cluster,+test=$* +seed=$(ACTIVITY_SEED) \
	  +period_ns=$(POWER_PERIOD) +activity_file=$@.run +activity_from_ns=$$1 +activity_to_ns=$$2,$(PW)/sim/$*.log); \
	echo "netlist run of test=$* took $$(( $$(date +%s) - start )) s"; \
	python3 scripts/power_targets.py check-run $(PW)/sim/$*.log $< $*
	mv $@.run $@

# ---------------------------------------------------------------- power
POWER_SCAN_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SCAN_MACRO_LEFS)
POWER_SCAN_LIBS := $(TT_LIBS) $(SCAN_MACRO_LIBS)
POWER_CLUSTER_LEFS := $(TECH_LEF) $(CELL_LEFS) $(CLUSTER_MACRO_LEFS) $(IN)/rxe_scan.lef
POWER_CLUSTER_LIBS := $(TT_LIBS) $(CLUSTER_MACRO_LIBS) $(IN)/rxe_scan_typical.lib
POWER_DUMPS := $(POWER_TESTS:%=$(PW)/sim/%.vcd)

# $(call power_session,LEVEL,LEFS,LIBS,SDC,RUN OPTIONS,REPORT,INSTANCE_DIR): one layout-tool session
# a level, over the runs that power_targets.py lists (workload:scope:dump:begin:end:copy). Sessions wait
# for each other, so that the check stays within three threads.
define power_session
	@mkdir -p $(dir $(6))
	@runs=$$(python3 scripts/power_targets.py runs --sim-dir $(PW)/sim --rtl-dir $(PW)/rtl $(5)) \
	  || { echo "$$runs"; exit 1; }; \
	flock $(POWER)/session.lock $(call check_pnr_script,flow/scripts/power_workloads.tcl,FLOW_HOME=$(FLOW_HOME) \
	  LEVEL=$(1) LEFS="$(2)" LIBS="$(3)" DEF=$(IN)/$(1).def SDC=$(4) ESTIMATE=$(POWER_ESTIMATE) SPEF=$(IN)/$(1).spef \
	  RUNS="$$runs" IR_WORKLOAD=full_load INSTANCE_POWER_DIR=$(7) REPORT=$(6).run) > $(6).log 2>&1 \
	  || { grep -h "Error\|ERROR" $(6).log | head; exit 1; }
	@mv $(6).run $(6)
endef

SCAN_RUNS := --tests $(POWER_TESTS) --scopes $(COPIES:%=$(BENCH_SCOPE)/%)
CLUSTER_RUNS := --tests $(POWER_TESTS) --scopes $(BENCH_SCOPE)

$(PW)/rxe_scan.power: $(POWER_DUMPS) $(IN)/rxe_scan.def $(if $(filter 0,$(POWER_ESTIMATE)),$(IN)/rxe_scan.spef) \
  flow/scripts/power_workloads.tcl
	$(call power_session,rxe_scan,$(POWER_SCAN_LEFS),$(POWER_SCAN_LIBS),constraints/rxe_scan.func.sdc,$(SCAN_RUNS),$@,$(PW)/instances/rxe_scan)

$(PW)/rxe_cluster.power: $(POWER_DUMPS) $(IN)/rxe_cluster.def $(IN)/rxe_scan.lef \
  $(if $(filter 0,$(POWER_ESTIMATE)),$(IN)/rxe_cluster.spef) flow/scripts/power_workloads.tcl
	$(call power_session,rxe_cluster,$(POWER_CLUSTER_LEFS),$(POWER_CLUSTER_LIBS),constraints/rxe_cluster.func.sdc,$(CLUSTER_RUNS),$@,$(PW)/instances/rxe_cluster)

# ---------------------------------------------------------------- static drop
# The partition is fed where the top's M7 straps of each net (10.8 um pitch) cross its M6 supply
# pins, and the top at its bumps: 50 um pitch, 16 um pads, landing on the M9 straps.
IR_SCAN_COPIES := $(COPIES)
VDD_LIBS := $(filter %.lib,$(TT_LIBS))

# $(call ir_session,LEVEL,LEFS,LIBS,SDC,COPIES,MACROS,FEED SETTINGS,REPORT,WORK)
define ir_session
	@vdd=$$(python3 scripts/power_targets.py vdd $(VDD_LIBS)) || { echo "$$vdd"; exit 1; }; \
	mkdir -p $(9); \
	flock $(POWER)/session.lock $(call check_pnr_script,flow/scripts/ir_drop.tcl,FLOW_HOME=$(FLOW_HOME) LEVEL=$(1) LEFS="$(2)" \
	  LIBS="$(3)" DEF=$(IN)/$(1).def SDC=$(4) COPIES="$(5)" MACRO_MW="$(subst =, ,$(6))" $(7) VDD=$$vdd \
	  POWER_SCALE=$(IR_POWER_SCALE) INSTANCE_POWER_DIR=$(PW)/instances/$(1) WORK=$(9) REPORT=$(8).run) > $(8).log 2>&1 \
	  || { grep -h "Error\|ERROR\|FAIL" $(8).log $(8).run | head; exit 1; }
	@mv $(8).run $(8)
endef

IR_SCAN_FEED := FEED=pins PIN_FEED_PITCH=10.8
IR_CLUSTER_FEED := FEED=bumps BUMP_PITCH=50 BUMP_PAD=16 LAYER_RC=flow/scripts/rxe_cluster_layer_rc.tcl

$(PW)/rxe_scan.ir: $(PW)/rxe_scan.power flow/scripts/ir_drop.tcl
	$(call ir_session,rxe_scan,$(POWER_SCAN_LEFS),$(POWER_SCAN_LIBS),constraints/rxe_scan.func.sdc,$(IR_SCAN_COPIES),$(MACRO_MW),$(IR_SCAN_FEED),$@,$(PW)/ir/rxe_scan)

# Each partition copy draws its standard cells' full-load power and its SRAMs' figures
$(PW)/rxe_cluster.ir: $(PW)/rxe_cluster.power $(PW)/rxe_scan.power flow/scripts/ir_drop.tcl
	@python3 scripts/power_targets.py blocks $(PW)/rxe_scan.power --copies $(COPIES) --macro-mw $(MACRO_MW) > $@.blocks
	$(call ir_session,rxe_cluster,$(POWER_CLUSTER_LEFS),$(POWER_CLUSTER_LIBS),constraints/rxe_cluster.func.sdc,dut,$(MACRO_MW),$(IR_CLUSTER_FEED) $$(cat $@.blocks),$@,$(PW)/ir/rxe_cluster)

# ---------------------------------------------------------------- steps
# One pipeline at a time: steps that run side by side wait here and then find its files made.
power-reports: power-inputs
	@$(MAKE) --no-print-directory -j 3 $(PW)/rxe_scan.power $(PW)/rxe_cluster.power

power-ir-reports: power-reports
	@$(MAKE) --no-print-directory $(PW)/rxe_scan.ir $(PW)/rxe_cluster.ir

ci-target-power-ratio:
	@mkdir -p $(POWER)
	@flock $(POWER)/pipeline.lock $(MAKE) --no-print-directory power-reports
	python3 scripts/power_targets.py ratio --scan $(PW)/rxe_scan.power --cluster $(PW)/rxe_cluster.power \
	  --copies $(COPIES) --idle-limit $(IDLE_LIMIT_PCT) --partial-limit $(PARTIAL_LIMIT_PCT) \
	  --min-annotated $(MIN_ANNOTATED_PCT)

ci-target-ir-sum:
	@mkdir -p $(POWER)
	@flock $(POWER)/pipeline.lock $(MAKE) --no-print-directory power-ir-reports
	python3 scripts/power_targets.py ir --scan $(PW)/rxe_scan.ir --cluster $(PW)/rxe_cluster.ir \
	  --lib $(VDD_LIBS) --scale $(IR_POWER_SCALE) --limit $(IR_LIMIT_PCT)

# Drop map of each rail of the top, from the last drop analysis (not a check)
PYTHON_EXE ?= python3
.PHONY: drop-maps
drop-maps:
	@for rail in VDD VSS; do \
	  supply=$$( [ $$rail = VDD ] && python3 scripts/power_targets.py vdd $(VDD_LIBS) || echo 0.0 ); \
	  $(PYTHON_EXE) flow/scripts/drop_map.py --voltages $(PW)/ir/rxe_cluster/dut.$$rail.csv --supply $$supply \
	    --def $(IN)/rxe_cluster.def --lef $(CLUSTER_MACRO_LEFS) $(IN)/rxe_scan.lef --png $(PW)/drop_$$rail.png || exit 1; \
	done

# ---------------------------------------------------------------- self-tests
# Each case builds a bad input from the check's own files and passes only when the check fails
# for that reason.
ST := $(PW)/selftest

# $(call expect_fail,COMMAND,PATTERN,LOG)
define expect_fail
	@$(1) > $(3) 2>&1; status=$$?; cat $(3); \
	if [ $$status -ne 0 ] && grep -q "$(2)" $(3); then echo "self-test case failed as it should: $(notdir $(3))"; \
	else echo "SELF-TEST FAILED: $(notdir $(3)) gave exit $$status without '$(2)'"; exit 1; fi
endef

# Swapped dumps, so that idle reads the full-load activity; and partition copy 0 read at idle under
# the bench's scope, which holds the ports of the cluster and none of the partition's nets
power-selftest-reports: power-reports
	$(call power_session,rxe_scan,$(POWER_SCAN_LEFS),$(POWER_SCAN_LIBS),constraints/rxe_scan.func.sdc,$(SCAN_RUNS) \
	  --swap idle=full_load,$(ST)/swapped/rxe_scan.power,$(ST)/swapped/instances)
	$(call power_session,rxe_cluster,$(POWER_CLUSTER_LEFS),$(POWER_CLUSTER_LIBS),constraints/rxe_cluster.func.sdc,$(CLUSTER_RUNS) \
	  --swap idle=full_load,$(ST)/swapped/rxe_cluster.power,$(ST)/swapped/instances)
	$(call power_session,rxe_scan,$(POWER_SCAN_LEFS),$(POWER_SCAN_LIBS),constraints/rxe_scan.func.sdc,$(SCAN_RUNS) \
	  --scope-of idle=$(ACTIVITY_BENCH),$(ST)/scope/rxe_scan.power,$(ST)/scope/instances)

ci-selftest-power-ratio:
	@mkdir -p $(POWER) $(ST)
	@flock $(POWER)/pipeline.lock $(MAKE) --no-print-directory power-selftest-reports
	$(call expect_fail,python3 scripts/power_targets.py ratio --scan $(ST)/swapped/rxe_scan.power \
	  --cluster $(ST)/swapped/rxe_cluster.power --copies $(COPIES) --idle-limit $(IDLE_LIMIT_PCT) \
	  --partial-limit $(PARTIAL_LIMIT_PCT) --min-annotated $(MIN_ANNOTATED_PCT),idle at 100.00% of full load,$(ST)/swapped.log)
	$(call expect_fail,python3 scripts/power_targets.py ratio --scan $(ST)/scope/rxe_scan.power \
	  --cluster $(PW)/rxe_cluster.power --copies $(COPIES) --idle-limit $(IDLE_LIMIT_PCT) \
	  --partial-limit $(PARTIAL_LIMIT_PCT) --min-annotated $(MIN_ANNOTATED_PCT),idle rxe_scan u_scan0: .* pins annotated,$(ST)/scope.log)
	$(call expect_fail,python3 scripts/power_targets.py ratio --scan $(ST)/none.power \
	  --cluster $(PW)/rxe_cluster.power --copies $(COPIES) --idle-limit $(IDLE_LIMIT_PCT) \
	  --partial-limit $(PARTIAL_LIMIT_PCT) --min-annotated $(MIN_ANNOTATED_PCT),no report,$(ST)/missing.log)

# The top fed at its first bump of each net alone, far from most of its cells; and no partition report
ci-selftest-ir-sum:
	@mkdir -p $(POWER) $(ST)
	@flock $(POWER)/pipeline.lock $(MAKE) --no-print-directory power-ir-reports
	@python3 scripts/power_targets.py blocks $(PW)/rxe_scan.power --copies $(COPIES) --macro-mw $(MACRO_MW) > $(ST)/blocks
	$(call ir_session,rxe_cluster,$(POWER_CLUSTER_LEFS),$(POWER_CLUSTER_LIBS),constraints/rxe_cluster.func.sdc,dut,$(MACRO_MW),$(IR_CLUSTER_FEED) FEED_LIMIT=1 $$(cat $(ST)/blocks),$(ST)/far/rxe_cluster.ir,$(ST)/far)
	$(call expect_fail,python3 scripts/power_targets.py ir --scan $(PW)/rxe_scan.ir --cluster $(ST)/far/rxe_cluster.ir \
	  --lib $(VDD_LIBS) --scale $(IR_POWER_SCALE) --limit $(IR_LIMIT_PCT),VDD drop .* of VDD,$(ST)/far.log)
	$(call expect_fail,python3 scripts/power_targets.py ir --scan $(ST)/none.ir --cluster $(PW)/rxe_cluster.ir \
	  --lib $(VDD_LIBS) --scale $(IR_POWER_SCALE) --limit $(IR_LIMIT_PCT),no report,$(ST)/missing-ir.log)

# ---------------------------------------------------------------- breakdown (a report, not a check)
# Power of the top and of partition copy u_scan0 by kind, clock branch and register group, in the full-load,
# partial and idle windows
BREAKDOWN := $(PW)/breakdown
BREAKDOWN_TESTS := full_load partial idle

.PHONY: power-breakdown
power-breakdown: power-inputs $(POWER_DUMPS)
	@mkdir -p $(BREAKDOWN)/rxe_scan $(BREAKDOWN)/rxe_cluster
	@runs=$$(python3 scripts/power_targets.py runs --sim-dir $(PW)/sim --rtl-dir $(PW)/rtl --tests $(BREAKDOWN_TESTS) \
	  --scopes $(BENCH_SCOPE)/u_scan0) || { echo "$$runs"; exit 1; }; \
	flock $(POWER)/session.lock $(call check_pnr_script,flow/scripts/power_breakdown.tcl,FLOW_HOME=$(FLOW_HOME) \
	  LEFS="$(POWER_SCAN_LEFS)" LIBS="$(POWER_SCAN_LIBS)" DEF=$(IN)/rxe_scan.def SDC=constraints/rxe_scan.func.sdc \
	  SPEF=$(IN)/rxe_scan.spef RUNS="$$runs" OUT_DIR=$(BREAKDOWN)/rxe_scan) > $(BREAKDOWN)/rxe_scan.log 2>&1 \
	  || { grep -h "Error\|ERROR" $(BREAKDOWN)/rxe_scan.log | head; exit 1; }
	@runs=$$(python3 scripts/power_targets.py runs --sim-dir $(PW)/sim --rtl-dir $(PW)/rtl --tests $(BREAKDOWN_TESTS) \
	  --scopes $(BENCH_SCOPE)) || { echo "$$runs"; exit 1; }; \
	flock $(POWER)/session.lock $(call check_pnr_script,flow/scripts/power_breakdown.tcl,FLOW_HOME=$(FLOW_HOME) \
	  LEFS="$(POWER_CLUSTER_LEFS)" LIBS="$(POWER_CLUSTER_LIBS)" DEF=$(IN)/rxe_cluster.def SDC=constraints/rxe_cluster.func.sdc \
	  SPEF=$(IN)/rxe_cluster.spef RUNS="$$runs" OUT_DIR=$(BREAKDOWN)/rxe_cluster) > $(BREAKDOWN)/rxe_cluster.log 2>&1 \
	  || { grep -h "Error\|ERROR" $(BREAKDOWN)/rxe_cluster.log | head; exit 1; }
	python3 scripts/power_breakdown.py --level rxe_scan $(foreach test,$(BREAKDOWN_TESTS),--run $(test) \
	  $(BREAKDOWN)/rxe_scan/$(test).u_scan0.tsv) | tee $(BREAKDOWN)/rxe_scan.txt
	python3 scripts/power_breakdown.py --level rxe_cluster $(foreach test,$(BREAKDOWN_TESTS),--run $(test) \
	  $(BREAKDOWN)/rxe_cluster/$(test).dut.tsv) | tee $(BREAKDOWN)/rxe_cluster.txt
