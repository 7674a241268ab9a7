# Every port of the top and of the four partition copies, cycle by cycle through the bench's runs: the
# routed netlists against the checkout's RTL, and the RTL against an earlier release's

include tools/netsim.mk

TRACE := $(B)/trace
TRACE_REFERENCE_COMMIT ?= b842382
TRACE_TESTS := $(SIM_TESTS)
TRACE_STREAMS := rxe_cluster.dut.core_clk rxe_cluster.dut.fabric_clk \
  $(foreach copy,u_scan0 u_scan1 u_scan2 u_scan3,rxe_scan.$(copy).core_clk)
TRACE_QUALIFIERS := trace/qualifiers.txt
TRACE_JOBS ?= 4

# The RTL differs from the reference release's at the ports (releases 1.4 and 1.5 change the function and the
# timing of held chunks), so the RTL comparison with it is run by hand (make ci-target-trace-rtl) and is not one
# of make targets.
TARGET_CHECKS += target-trace-netlist
TARGET_SELFTESTS += selftest-trace-rtl

.PHONY: ci-target-trace-rtl ci-target-trace-netlist ci-selftest-trace-rtl ci-trace-rtl trace-reference trace-fault

# Recorders
# The top's AHB-Lite ports and fabric reset are sampled on fabric_clk, the rest on core_clk. The file is
# replaced only when its text changes, so that an RTL edit alone does not rebuild the reference. Each
# writer has a file of its own, because make targets runs the trace checks side by side.
$(TRACE)/recorders.sv: trace/recorder.py rtl/rxe_cluster.sv rtl/rxe_scan.sv
	@mkdir -p $(@D)
	python3 trace/recorder.py --module rxe_cluster rtl/rxe_cluster.sv --module rxe_scan rtl/rxe_scan.sv \
	  --clock 'rxe_cluster:fabric_clk:ahb_\w+|fabric_rst_n' --clock rxe_cluster:core_clk \
	  --clock rxe_scan:core_clk --out $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

TRACE_BENCH := $(SIM_BENCH) $(INSIDE_BENCH) $(TRACE)/recorders.sv

# $(call trace_runs,DIR,JOBS,COMMAND): the twelve runs, JOBS at a time, each with its log DIR/TEST.log and
# its traces in DIR/TEST/. COMMAND runs one test, named {}, from the repository root.
define trace_runs
	rm -rf $(1)
	@mkdir -p $(1)
	@start=$$(date +%s); \
	printf '%s\n' $(TRACE_TESTS) | xargs -P $(2) -I{} sh -c 'mkdir -p $(1)/{}; begun=$$(date +%s); \
	  $(3); \
	  echo "test={}: $$(grep "^BENCH" $(1)/{}.log | tail -n 1), $$(( $$(date +%s) - begun )) s"'; \
	echo "$(words $(TRACE_TESTS)) runs in $$(( $$(date +%s) - start )) s"; \
	du -sh $(1) | sed 's/\t.*/ of traces/'
endef

# $(call trace_rtl_run,BINARY,DIR)
trace_rtl_run = $(abspath $(1)) +test={} +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) +trace_dir=$(abspath $(2))/{} \
  > $(2)/{}.log 2>&1

# $(call trace_compare,REFERENCE,CANDIDATE)
trace_compare = python3 trace/compare.py --reference $(1) --candidate $(2) --tests $(TRACE_TESTS) \
  --streams $(TRACE_STREAMS) --qualifiers $(TRACE_QUALIFIERS) --reset core_clk=core_rst_n fabric_clk=fabric_rst_n

# ---------------------------------------------------------------- reference
# The earlier release's RTL from its commit, in the inside bench, which runs the same twelve tests as the bench
TRACE_REFERENCE := $(TRACE)/reference
TRACE_REFERENCE_BINARY := $(call sim_binary,$(INSIDE_TOP),$(TRACE_REFERENCE))

$(TRACE_REFERENCE)/rtl.f:
	@git cat-file -e $(TRACE_REFERENCE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "ERROR commit $(TRACE_REFERENCE_COMMIT) is not in this clone, so there is no reference"; exit 1; }
	rm -rf $(TRACE_REFERENCE)/rtl
	@mkdir -p $(TRACE_REFERENCE)
	git archive $(TRACE_REFERENCE_COMMIT) rtl | tar -x -C $(TRACE_REFERENCE)
	printf '%s\n' $(TRACE_REFERENCE)/rtl/rxe_pkg.sv $$(ls $(TRACE_REFERENCE)/rtl/*.sv | grep -v '/rxe_pkg.sv$$') > $@

$(TRACE_REFERENCE_BINARY): $(TRACE_REFERENCE)/rtl.f $(SIM_RAM_FILES) $(TRACE_BENCH)
	$(call sim_build,$(INSIDE_TOP),$(TRACE_REFERENCE),$$(cat $(TRACE_REFERENCE)/rtl.f) $(SIM_RAM_FILES) $(TRACE_BENCH))

$(TRACE_REFERENCE)/runs.done: $(TRACE_REFERENCE_BINARY)
	$(call trace_runs,$(TRACE_REFERENCE)/runs,$(TRACE_JOBS),$(call trace_rtl_run,$<,$(TRACE_REFERENCE)/runs))
	@touch $@

trace-reference: $(TRACE_REFERENCE)/runs.done

# $(call trace_locked,TARGETS): a make of TARGETS that holds the reference's lock. The trace checks of
# make targets run side by side, and the first to get the lock builds the reference for the others.
trace_locked = mkdir -p $(TRACE) && flock $(TRACE)/reference.lock $(MAKE) --no-print-directory $(1)

# ---------------------------------------------------------------- RTL of the checkout
TRACE_RTL := $(TRACE)/rtl
TRACE_RTL_BINARY := $(call sim_binary,$(INSIDE_TOP),$(TRACE_RTL))

$(TRACE_RTL_BINARY): $(SIM_RTL) $(SIM_RAM_FILES) $(TRACE_BENCH)
	$(call sim_build,$(INSIDE_TOP),$(TRACE_RTL),$(SIM_RTL) $(SIM_RAM_FILES) $(TRACE_BENCH))

$(TRACE_RTL)/runs.done: $(TRACE_RTL_BINARY)
	$(call trace_runs,$(TRACE_RTL)/runs,$(TRACE_JOBS),$(call trace_rtl_run,$<,$(TRACE_RTL)/runs))
	@touch $@

# Both builds at once, two threads each
ci-target-trace-rtl:
	@$(call trace_locked,-j 2 $(TRACE_RTL)/runs.done $(TRACE_REFERENCE)/runs.done)
	$(call trace_compare,$(TRACE_REFERENCE)/runs,$(TRACE_RTL)/runs)

ci-trace-rtl: ci-target-trace-rtl

# ---------------------------------------------------------------- netlists of a layout build
# The bench on the final netlists of both levels. Each run works on copies, so that a layout run may
# rewrite the netlists meanwhile.
TRACE_NETLIST := $(TRACE)/netlist
TRACE_SCAN_NETLIST ?= $(SCAN)/final.v
TRACE_CLUSTER_NETLIST ?= $(CLUSTER)/final.v
TRACE_NETLIST_JOBS ?= 6

# $(call trace_bench_run,FILE_LIST,DIR): one run of the bench with the design in two states from a random start
trace_bench_run = $(call netsim_bench_run,$(1),rxe_tb,rxe_cluster,+test={} +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) \
  +trace_dir=$(abspath $(2))/{},$(2)/{}.log)

# The netlists have a reference of their own, which is the checkout's RTL run in the same simulator and bench.
# In four states the bench's core clock starts unknown, so its first assignment is a falling edge that draws
# one more word of the match_ready pattern than in the RTL runs, and every run with a random pattern would
# get other stimulus than the first reference.
TRACE_NETLIST_REFERENCE := $(TRACE)/netlist-reference

$(TRACE_NETLIST_REFERENCE)/runs.done: $(SIM_RTL) $(SIM_RAM_FILES) $(SIM_BENCH) $(TRACE)/recorders.sv
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(SIM_RTL) $(SIM_RAM_FILES) $(SIM_BENCH) $(TRACE)/recorders.sv) > $(@D)/files.f
	$(call trace_runs,$(@D)/runs,$(TRACE_NETLIST_JOBS),$(call trace_bench_run,$(@D)/files.f,$(@D)/runs))
	@touch $@

$(TRACE)/cells.v: scripts/sim_cell_models.py
	@mkdir -p $(@D)
	python3 scripts/sim_cell_models.py --lib $(TT_LIBS) --lef $(CELL_LEFS) --out $@

TRACE_NETLIST_FILES := $(TRACE)/cells.v $(SIM_RAM_FILES) $(TRACE_NETLIST)/in/rxe_scan.v \
  $(TRACE_NETLIST)/in/rxe_cluster.v $(PACKAGE) tb/rxe_tb.sv $(TRACE)/recorders.sv

ci-target-trace-netlist: $(TRACE)/cells.v $(SIM_RAM_FILES) $(TRACE)/recorders.sv
	@for netlist in $(TRACE_SCAN_NETLIST) $(TRACE_CLUSTER_NETLIST); do \
	  test -s $$netlist || { echo "ERROR no netlist $$netlist"; exit 1; }; done
	rm -rf $(TRACE_NETLIST)
	@mkdir -p $(TRACE_NETLIST)/in
	cp $(TRACE_SCAN_NETLIST) $(TRACE_NETLIST)/in/rxe_scan.v
	cp $(TRACE_CLUSTER_NETLIST) $(TRACE_NETLIST)/in/rxe_cluster.v
	printf '%s\n' $(abspath $(TRACE_NETLIST_FILES)) > $(TRACE_NETLIST)/files.f
	@$(call trace_locked,$(TRACE_NETLIST_REFERENCE)/runs.done)
	$(call trace_runs,$(TRACE_NETLIST)/runs,$(TRACE_NETLIST_JOBS),$(call trace_bench_run,$(TRACE_NETLIST)/files.f,$(TRACE_NETLIST)/runs))
	$(call trace_compare,$(TRACE_NETLIST_REFERENCE)/runs,$(TRACE_NETLIST)/runs)

# ---------------------------------------------------------------- self-test
# Bad input: the scan pipe's round-robin turn over contexts, which advances in every cycle, advances only
# while a line register of the pipe holds a byte. The header turn of an ended chunk then waits for another
# context's byte, and the last records of a burst never come. The bench still passes more than half of the
# runs, and the compare against the checkout's own RTL must fail all of them, first at a partition's events.
TRACE_MUTANT := $(TRACE)/selftest
TRACE_MUTANT_RTL = $(patsubst rtl/%,$(TRACE_MUTANT)/rtl/%,$(SIM_RTL))
TRACE_MUTANT_BINARY := $(call sim_binary,$(INSIDE_TOP),$(TRACE_MUTANT))

ci-selftest-trace-rtl: $(SIM_RAM_FILES) $(TRACE)/recorders.sv
	rm -rf $(TRACE_MUTANT)
	@mkdir -p $(TRACE_MUTANT)/rtl
	cp $(SIM_RTL) $(TRACE_MUTANT)/rtl/
	sed -i "/turn_context <= '0;/,/turn_context <= select_context;/s/end else begin/end else if (|line_valid) begin/" \
	  $(TRACE_MUTANT)/rtl/rxe_scan_pipe.sv
	@[ "$$(grep -c 'end else if (|line_valid) begin' $(TRACE_MUTANT)/rtl/rxe_scan_pipe.sv)" = 1 ] \
	  || { echo "ERROR the turn pointer's load was not gated in the copy"; exit 1; }
	@$(call trace_locked,-j 2 $(TRACE_RTL)/runs.done trace-mutant-binary)
	@$(MAKE) --no-print-directory trace-fault > $(TRACE_MUTANT)/compare.log 2>&1; \
	status=$$?; grep -v '^make' $(TRACE_MUTANT)/compare.log; \
	if [ $$status -eq 0 ]; then echo "ERROR the trace comparison passed the gated turn pointer"; exit 1; fi; \
	[ "$$(grep -c '^test=.*: TRACE FAIL$$' $(TRACE_MUTANT)/compare.log)" = $(words $(TRACE_TESTS)) ] \
	  || { echo "ERROR a run of the gated turn pointer passed the trace comparison"; exit 1; }; \
	grep -q '^  first difference of the run: rxe_scan u_scan[0-3] core_clk cycle [0-9]* ([0-9.]* ns), port up_' \
	  $(TRACE_MUTANT)/compare.log || { echo "ERROR no run differs first at a partition's events"; exit 1; }; \
	if grep -q 'no trace\|not understood\|no end line\|no bench verdict\|no log' $(TRACE_MUTANT)/compare.log; then \
	  echo "ERROR the trace comparison failed on a missing or broken trace"; exit 1; fi; \
	echo "$(words $(TRACE_TESTS)) runs differ, and the bench passed $$(grep -c '^test=.*BENCH PASS' $(TRACE_MUTANT)/compare.log) of them"; \
	echo "failed as expected on differing ports"

.PHONY: trace-mutant-binary
trace-mutant-binary:
	$(call sim_build,$(INSIDE_TOP),$(TRACE_MUTANT),$(TRACE_MUTANT_RTL) $(SIM_RAM_FILES) $(TRACE_BENCH))

trace-fault:
	$(call trace_runs,$(TRACE_MUTANT)/runs,$(TRACE_JOBS),$(call trace_rtl_run,$(TRACE_MUTANT_BINARY),$(TRACE_MUTANT)/runs))
	$(call trace_compare,$(TRACE_RTL)/runs,$(TRACE_MUTANT)/runs)
