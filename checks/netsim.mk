# Scan shift and four-state reset of the laid-out netlists, with self-tests on faulty copies

include tools/netsim.mk

NETSIM := $(B)/netsim
NETSIM_SCAN_NETLIST ?= $(B)/rxe_scan/final.v
NETSIM_CLUSTER_NETLIST ?= $(B)/rxe_cluster/final.v
NETSIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog

# Per level: netlists (the top loads the partition's), SRAM models, RTL, testbench defines and
# core cycles run after the first reset (the top's flow-table sweep takes about 2,050).
# Each run works on its own copies of the netlists, so that a layout run may rewrite them meanwhile.
NETSIM_NETLISTS_rxe_scan = $(NETSIM_SCAN_NETLIST)
NETSIM_NETLISTS_rxe_cluster = $(NETSIM_SCAN_NETLIST) $(NETSIM_CLUSTER_NETLIST)
NETSIM_RAMS_rxe_scan := fakeram_256x64 fakeram_256x128
NETSIM_RAMS_rxe_cluster := fakeram_256x64 fakeram_256x128 fakeram7_2048x39 fakeram7_256x256
NETSIM_RTL_rxe_scan := $(sort $(wildcard rtl/rxe_scan*.sv))
NETSIM_RTL_rxe_cluster := $(sort $(wildcard rtl/*.sv))
NETSIM_DEFINES_rxe_scan :=
NETSIM_DEFINES_rxe_cluster := RXE_CLUSTER
NETSIM_SETTLE_rxe_scan := 256
NETSIM_SETTLE_rxe_cluster := 2200

NETSIM_STEPS := scan-shift-rxe_scan scan-shift-rxe_cluster reset-x-rxe_scan reset-x-rxe_cluster scan-capture-rxe_cluster
TARGET_CHECKS += $(addprefix target-,$(NETSIM_STEPS))
TARGET_SELFTESTS += $(addprefix selftest-,$(NETSIM_STEPS))

.PHONY: $(addprefix ci-target-,$(NETSIM_STEPS)) $(addprefix ci-selftest-,$(NETSIM_STEPS))

# $(call netsim_prepare,LEVEL,DIR): a fresh folder with the netlists, the SRAM copies and the
# cell models. The kit's SRAM models OR a write into the old word; the copies store the written word.
define netsim_prepare
	@for netlist in $(NETSIM_NETLISTS_$(1)); do \
	  test -s $$netlist || { echo "ERROR no netlist $$netlist"; exit 1; }; done
	rm -rf $(2)
	@mkdir -p $(2)/fakeram
	cp $(NETSIM_SCAN_NETLIST) $(2)/rxe_scan.v
	$(if $(filter rxe_cluster,$(1)),cp $(NETSIM_CLUSTER_NETLIST) $(2)/rxe_cluster.v)
	@for ram in $(NETSIM_RAMS_$(1)); do \
	  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(NETSIM_KIT)/$$ram.v > $(2)/fakeram/$$ram.v; \
	  grep -q 'mem\[addr_in\] <= wd_in;' $(2)/fakeram/$$ram.v || { echo "ERROR $$ram: write not patched"; exit 1; }; \
	done
	python3 scripts/netsim_cells.py --kit $(NETSIM_KIT)/stdcell --clock-gate tb/models/ICGx2_ASAP7_75t_R.sv \
	  --out $(2)/cells.v $(addprefix --skip ,$(NETSIM_RAMS_$(1))) $(2)/$(1).v $(if $(filter rxe_cluster,$(1)),$(2)/rxe_scan.v)
endef

# $(call netsim_models,LEVEL,DIR)
netsim_models = $(2)/cells.v $(NETSIM_RAMS_$(1):%=$(2)/fakeram/%.v)

# $(call netsim_partition,LEVEL,DIR): the partition that a top places
netsim_partition = $(if $(filter rxe_cluster,$(1)),--partition $(2)/rxe_scan.v)

# $(call netsim_trace,LEVEL,DIR,NETLIST): chain table of a netlist into DIR/chains.svh
netsim_trace = python3 scripts/scan_chains.py --netlist $(3) $(call netsim_partition,$(1),$(2)) \
  --config flow/$(1)/config.mk --models $(call netsim_models,$(1),$(2)) --rtl $(NETSIM_RTL_$(1)) \
  --json $(2)/chains.json --svh $(2)/chains.svh

# $(call netsim_files,LEVEL,DIR,NETLIST,BENCH): file list with absolute paths
netsim_files = printf '%s\n' $(abspath $(call netsim_models,$(1),$(2)) \
  $(if $(filter rxe_cluster,$(1)),$(2)/rxe_scan.v) $(3) $(4)) > $(2)/files.f

# $(call netsim_shift,LEVEL,DIR,NETLIST,PLUSARGS): trace and shift; the last line gives the verdict
define netsim_shift
	$(call netsim_trace,$(1),$(2),$(3))
	@$(call netsim_files,$(1),$(2),$(3),tb/netlist/scan_shift_tb.sv)
	@start=$$(date +%s); \
	$(call netsim_run,$(2)/files.f,scan_shift_tb,$(NETSIM_DEFINES_$(1)),$(abspath $(2)),+seed=$(NETSIM_SEED) $(4),$(2)/shift.log); \
	status=$$?; \
	grep -i "error" $(2)/shift.log | grep -v "SCAN SHIFT" | head -n 10; \
	grep "SCAN SHIFT" $(2)/shift.log; \
	echo "simulation $$(( $$(date +%s) - start )) s, exit $$status"; \
	[ $$status -eq 0 ] && grep -q "SCAN SHIFT PASS" $(2)/shift.log
endef

# $(call netsim_reset,LEVEL,DIR,NETLIST)
define netsim_reset
	@$(call netsim_files,$(1),$(2),$(3),tb/netlist/reset_x_tb.sv)
	@start=$$(date +%s); \
	$(call netsim_run,$(2)/files.f,reset_x_tb,$(NETSIM_DEFINES_$(1)),,+settle=$(NETSIM_SETTLE_$(1)),$(2)/reset.log); \
	status=$$?; \
	grep -i "error" $(2)/reset.log | grep -v "RESET X" | head -n 10; \
	grep "RESET X\|in_ready high\|At the start" $(2)/reset.log; \
	echo "simulation $$(( $$(date +%s) - start )) s, exit $$status"; \
	[ $$status -eq 0 ] && grep -q "RESET X PASS" $(2)/reset.log
endef

# $(call netsim_mutate,LEVEL,DIR,KIND,OPTIONS): faulty copy DIR/KIND.v of the level's netlist
netsim_mutate = python3 scripts/netsim_mutate.py $(3) --netlist $(2)/$(1).v \
  $(call netsim_partition,$(1),$(2)) --models $(call netsim_models,$(1),$(2)) $(4) --out $(2)/$(3).v

# $(call netsim_expect_failure,LOG,PATTERN): the command before it must have failed, with PATTERN in LOG
netsim_expect_failure = status=$$?; cat $(1) | grep -v "^chain\|^warning" | head -20; \
  if [ $$status -eq 0 ]; then echo "ERROR the check passed a faulty netlist"; exit 1; fi; \
  grep -q "$(2)" $(1) || { echo "ERROR the check failed, but not with '$(2)'"; exit 1; }; \
  echo "failed as expected: $(2)"

# $(call netsim_capture,DIR,PLUSARGS): the top's capture positions, then one load and one capture
define netsim_capture
	$(call netsim_trace,rxe_cluster,$(1),$(1)/rxe_cluster.v) --capture-svh $(1)/capture.svh \
	  --capture-resets u_core_reset_sync u_fabric_reset_sync --capture-ports in_ready ahb_hresp
	@$(call netsim_files,rxe_cluster,$(1),$(1)/rxe_cluster.v,tb/netlist/scan_capture_tb.sv)
	@start=$$(date +%s); \
	$(call netsim_run,$(1)/files.f,scan_capture_tb,$(NETSIM_DEFINES_rxe_cluster),$(abspath $(1)),$(2),$(1)/capture.log); \
	status=$$?; \
	grep -i "error" $(1)/capture.log | grep -v "SCAN CAPTURE" | head -n 10; \
	grep "SCAN CAPTURE" $(1)/capture.log; \
	echo "simulation $$(( $$(date +%s) - start )) s, exit $$status"; \
	[ $$status -eq 0 ] && grep -q "SCAN CAPTURE PASS" $(1)/capture.log
endef

# Checks

ci-target-scan-shift-rxe_scan ci-target-scan-shift-rxe_cluster: ci-target-scan-shift-%:
	$(call netsim_prepare,$*,$(NETSIM)/scan-shift-$*)
	$(call netsim_shift,$*,$(NETSIM)/scan-shift-$*,$(NETSIM)/scan-shift-$*/$*.v)

ci-target-reset-x-rxe_scan ci-target-reset-x-rxe_cluster: ci-target-reset-x-%:
	$(call netsim_prepare,$*,$(NETSIM)/reset-x-$*)
	$(call netsim_reset,$*,$(NETSIM)/reset-x-$*,$(NETSIM)/reset-x-$*/$*.v)

# The top's synchronized resets, asserted from the chains: a load puts 0 into each synchronizer's
# second flop and 1 into the flop behind a port that its reset clears, and one capture edge must
# clear both ports. The partition has no reset synchronizer, so the check runs at the top alone.
ci-target-scan-capture-rxe_cluster:
	$(call netsim_prepare,rxe_cluster,$(NETSIM)/scan-capture-rxe_cluster)
	$(call netsim_capture,$(NETSIM)/scan-capture-rxe_cluster,)

# Self-tests: a chain cut open must stop the trace; a flop whose scan enable is tied low must fail
# the shift; a chain that ends on a synchronizer's first stage must be refused; a flop behind a
# control output that no reset reaches must leave it unknown.

NETSIM_SCAN_TEST := $(NETSIM)/selftest-scan-shift-rxe_scan
ci-selftest-scan-shift-rxe_scan:
	$(call netsim_prepare,rxe_scan,$(NETSIM_SCAN_TEST))
	$(call netsim_mutate,rxe_scan,$(NETSIM_SCAN_TEST),open-link,--chain 3)
	@$(call netsim_trace,rxe_scan,$(NETSIM_SCAN_TEST),$(NETSIM_SCAN_TEST)/open-link.v) > $(NETSIM_SCAN_TEST)/open-link.log 2>&1; \
	$(call netsim_expect_failure,$(NETSIM_SCAN_TEST)/open-link.log,mutant_open has no driver)
	$(call netsim_mutate,rxe_scan,$(NETSIM_SCAN_TEST),scan-enable,--chain 3)
	@$(MAKE) --no-print-directory netsim-shift-fault LEVEL=rxe_scan DIR=$(NETSIM_SCAN_TEST) \
	  NETLIST=$(NETSIM_SCAN_TEST)/scan-enable.v PLUSARGS=+chain=3 > $(NETSIM_SCAN_TEST)/scan-enable.log 2>&1; \
	$(call netsim_expect_failure,$(NETSIM_SCAN_TEST)/scan-enable.log,SCAN SHIFT FAIL)

NETSIM_CLUSTER_TEST := $(NETSIM)/selftest-scan-shift-rxe_cluster
ci-selftest-scan-shift-rxe_cluster:
	$(call netsim_prepare,rxe_cluster,$(NETSIM_CLUSTER_TEST))
	$(call netsim_mutate,rxe_cluster,$(NETSIM_CLUSTER_TEST),open-link,--chain 8)
	@$(call netsim_trace,rxe_cluster,$(NETSIM_CLUSTER_TEST),$(NETSIM_CLUSTER_TEST)/open-link.v) > $(NETSIM_CLUSTER_TEST)/open-link.log 2>&1; \
	$(call netsim_expect_failure,$(NETSIM_CLUSTER_TEST)/open-link.log,mutant_open has no driver)
	$(call netsim_mutate,rxe_cluster,$(NETSIM_CLUSTER_TEST),partition,--chain 5)
	@$(call netsim_trace,rxe_cluster,$(NETSIM_CLUSTER_TEST),$(NETSIM_CLUSTER_TEST)/partition.v) > $(NETSIM_CLUSTER_TEST)/partition.log 2>&1; \
	$(call netsim_expect_failure,$(NETSIM_CLUSTER_TEST)/partition.log,mutant_open has no driver)
	$(call netsim_mutate,rxe_cluster,$(NETSIM_CLUSTER_TEST),sync-end,--chain 11)
	@$(call netsim_trace,rxe_cluster,$(NETSIM_CLUSTER_TEST),$(NETSIM_CLUSTER_TEST)/sync-end.v) > $(NETSIM_CLUSTER_TEST)/sync-end.log 2>&1; \
	$(call netsim_expect_failure,$(NETSIM_CLUSTER_TEST)/sync-end.log,ends on synchronizer first stage)
	$(call netsim_mutate,rxe_cluster,$(NETSIM_CLUSTER_TEST),scan-enable,--chain 11)
	@$(MAKE) --no-print-directory netsim-shift-fault LEVEL=rxe_cluster DIR=$(NETSIM_CLUSTER_TEST) \
	  NETLIST=$(NETSIM_CLUSTER_TEST)/scan-enable.v PLUSARGS=+chain=11 > $(NETSIM_CLUSTER_TEST)/scan-enable.log 2>&1; \
	$(call netsim_expect_failure,$(NETSIM_CLUSTER_TEST)/scan-enable.log,SCAN SHIFT FAIL)

ci-selftest-reset-x-rxe_scan ci-selftest-reset-x-rxe_cluster: ci-selftest-reset-x-%:
	$(call netsim_prepare,$*,$(NETSIM)/selftest-reset-x-$*)
	@for port in $(if $(filter rxe_cluster,$*),in_ready ahb_hreadyout,up_valid); do \
	  $(call netsim_mutate,$*,$(NETSIM)/selftest-reset-x-$*,reset-cut,--port $$port) || exit 1; \
	  mv $(NETSIM)/selftest-reset-x-$*/reset-cut.v $(NETSIM)/selftest-reset-x-$*/reset-cut-$$port.v; \
	  $(MAKE) --no-print-directory netsim-reset-fault LEVEL=$* DIR=$(NETSIM)/selftest-reset-x-$* \
	    NETLIST=$(NETSIM)/selftest-reset-x-$*/reset-cut-$$port.v > $(NETSIM)/selftest-reset-x-$*/$$port.log 2>&1; \
	  $(call netsim_expect_failure,$(NETSIM)/selftest-reset-x-$*/$$port.log,RESET X FAIL); \
	done

# A load that leaves both synchronizers released must fail the capture check
NETSIM_CAPTURE_TEST := $(NETSIM)/selftest-scan-capture-rxe_cluster
ci-selftest-scan-capture-rxe_cluster:
	$(call netsim_prepare,rxe_cluster,$(NETSIM_CAPTURE_TEST))
	@$(MAKE) --no-print-directory netsim-capture-fault DIR=$(NETSIM_CAPTURE_TEST) PLUSARGS=+released \
	  > $(NETSIM_CAPTURE_TEST)/released.log 2>&1; \
	$(call netsim_expect_failure,$(NETSIM_CAPTURE_TEST)/released.log,SCAN CAPTURE FAIL)

# The shift, reset or capture run on a faulty copy, in a make of its own so that its failure can be read
.PHONY: netsim-shift-fault netsim-reset-fault netsim-capture-fault
netsim-shift-fault:
	$(call netsim_shift,$(LEVEL),$(DIR),$(NETLIST),$(PLUSARGS))

netsim-reset-fault:
	$(call netsim_reset,$(LEVEL),$(DIR),$(NETLIST))

netsim-capture-fault:
	$(call netsim_capture,$(DIR),$(PLUSARGS))
