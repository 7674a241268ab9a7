# Every port of the top and of the four partition copies, cycle by cycle through the bench's runs,
# against the traces of release 1.2's RTL

include tools/netsim.mk

TRACE := $(B)/trace
TRACE_REFERENCE_COMMIT := 6a26963
TRACE_TESTS := $(SIM_TESTS)
TRACE_STREAMS := rxe_cluster.dut.core_clk rxe_cluster.dut.fabric_clk \
  $(foreach copy,u_scan0 u_scan1 u_scan2 u_scan3,rxe_scan.$(copy).core_clk)
TRACE_QUALIFIERS := trace/qualifiers.txt
TRACE_JOBS ?= 4

TARGET_CHECKS += target-trace-rtl
TARGET_SELFTESTS += selftest-trace-rtl

.PHONY: ci-target-trace-rtl ci-selftest-trace-rtl ci-trace-rtl trace-reference trace-fault

# Recorders
# The top's AHB-Lite ports and fabric reset are sampled on fabric_clk, the rest on core_clk. The file is
# replaced only when its text changes, so that an RTL edit alone does not rebuild the reference.
$(TRACE)/recorders.sv: trace/recorder.py rtl/rxe_cluster.sv rtl/rxe_scan.sv
	@mkdir -p $(@D)
	python3 trace/recorder.py --module rxe_cluster rtl/rxe_cluster.sv --module rxe_scan rtl/rxe_scan.sv \
	  --clock 'rxe_cluster:fabric_clk:ahb_\w+|fabric_rst_n' --clock rxe_cluster:core_clk \
	  --clock rxe_scan:core_clk --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TRACE_BENCH := $(SIM_BENCH) $(INSIDE_BENCH) $(TRACE)/recorders.sv

# $(call trace_runs,BINARY,DIR,JOBS,COMMAND): the twelve runs side by side, each with its log DIR/TEST.log
# and its traces in DIR/TEST/. COMMAND runs one test, named {}, from the repository root.
define trace_runs
	rm -rf $(2)
	@mkdir -p $(2)
	@start=$$(date +%s); \
	printf '%s\n' $(TRACE_TESTS) | xargs -P $(3) -I{} sh -c 'mkdir -p $(2)/{}; begun=$$(date +%s); \
	  $(4); \
	  echo "test={}: $$(grep "^BENCH" $(2)/{}.log | tail -n 1), $$(( $$(date +%s) - begun )) s"'; \
	echo "$(words $(TRACE_TESTS)) runs in $$(( $$(date +%s) - start )) s"; \
	du -sh $(2) | sed 's/\t.*/ of traces/'
endef

# $(call trace_rtl_run,BINARY,DIR)
trace_rtl_run = $(abspath $(1)) +test={} +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) +trace_dir=$(abspath $(2))/{} \
  > $(2)/{}.log 2>&1

# $(call trace_compare,REFERENCE,CANDIDATE)
trace_compare = python3 trace/compare.py --reference $(1) --candidate $(2) --tests $(TRACE_TESTS) \
  --streams $(TRACE_STREAMS) --qualifiers $(TRACE_QUALIFIERS) --reset core_clk=core_rst_n fabric_clk=fabric_rst_n

# ---------------------------------------------------------------- reference
# Release 1.2's RTL from its commit, in the inside bench, which runs the same twelve tests as the bench
TRACE_REFERENCE := $(TRACE)/reference
TRACE_REFERENCE_BINARY := $(call sim_binary,$(INSIDE_TOP),$(TRACE_REFERENCE))

$(TRACE_REFERENCE)/rtl.f:
	@git cat-file -e $(TRACE_REFERENCE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "ERROR commit $(TRACE_REFERENCE_COMMIT) (release 1.2) is not in this clone, so there is no reference"; exit 1; }
	rm -rf $(TRACE_REFERENCE)/rtl
	@mkdir -p $(TRACE_REFERENCE)
	git archive $(TRACE_REFERENCE_COMMIT) rtl | tar -x -C $(TRACE_REFERENCE)
	ls $(TRACE_REFERENCE)/rtl/rxe_pkg.sv $$(ls $(TRACE_REFERENCE)/rtl/*.sv | grep -v '/rxe_pkg.sv$$') > $@

$(TRACE_REFERENCE_BINARY): $(TRACE_REFERENCE)/rtl.f $(SIM_RAM_FILES) $(TRACE_BENCH)
	$(call sim_build,$(INSIDE_TOP),$(TRACE_REFERENCE),$$(cat $(TRACE_REFERENCE)/rtl.f) $(SIM_RAM_FILES) $(TRACE_BENCH))

$(TRACE_REFERENCE)/runs.done: $(TRACE_REFERENCE_BINARY)
	$(call trace_runs,$<,$(TRACE_REFERENCE)/runs,$(TRACE_JOBS),$(call trace_rtl_run,$<,$(TRACE_REFERENCE)/runs))
	@touch $@

trace-reference: $(TRACE_REFERENCE)/runs.done

# ---------------------------------------------------------------- RTL of the checkout
TRACE_RTL := $(TRACE)/rtl
TRACE_RTL_BINARY := $(call sim_binary,$(INSIDE_TOP),$(TRACE_RTL))

$(TRACE_RTL_BINARY): $(SIM_RTL) $(SIM_RAM_FILES) $(TRACE_BENCH)
	$(call sim_build,$(INSIDE_TOP),$(TRACE_RTL),$(SIM_RTL) $(SIM_RAM_FILES) $(TRACE_BENCH))

# Both builds at once, two threads each
ci-target-trace-rtl:
	@$(MAKE) --no-print-directory -j 2 $(TRACE_RTL_BINARY) $(TRACE_REFERENCE)/runs.done
	$(call trace_runs,$(TRACE_RTL_BINARY),$(TRACE_RTL)/runs,$(TRACE_JOBS),$(call trace_rtl_run,$(TRACE_RTL_BINARY),$(TRACE_RTL)/runs))
	$(call trace_compare,$(TRACE_REFERENCE)/runs,$(TRACE_RTL)/runs)

ci-trace-rtl: ci-target-trace-rtl

# ---------------------------------------------------------------- self-test
# Bad input: the scan pipe's round-robin turn over contexts, which advances in every cycle, advances only
# while the pipe is busy, so that after an idle stretch the next turn goes to another context. The bench
# passes most runs of it, and the compare must fail first at a partition's events. Gating the turn on a
# byte in a line register instead stops the header turns of ended chunks, and the bench loses records.
TRACE_MUTANT := $(TRACE)/selftest
TRACE_MUTANT_RTL = $(patsubst rtl/%,$(TRACE_MUTANT)/rtl/%,$(SIM_RTL))
TRACE_MUTANT_BINARY := $(call sim_binary,$(INSIDE_TOP),$(TRACE_MUTANT))

ci-selftest-trace-rtl: $(SIM_RAM_FILES) $(TRACE)/recorders.sv
	rm -rf $(TRACE_MUTANT)
	@mkdir -p $(TRACE_MUTANT)/rtl
	cp $(SIM_RTL) $(TRACE_MUTANT)/rtl/
	sed -i "/turn_context <= '0;/,/turn_context <= select_context;/s/end else begin/end else if (busy) begin/" \
	  $(TRACE_MUTANT)/rtl/rxe_scan_pipe.sv
	@[ "$$(grep -c 'end else if (busy) begin' $(TRACE_MUTANT)/rtl/rxe_scan_pipe.sv)" = 1 ] \
	  || { echo "ERROR the turn pointer's load was not gated in the copy"; exit 1; }
	@$(MAKE) --no-print-directory -j 2 $(TRACE_REFERENCE)/runs.done trace-mutant-binary
	@$(MAKE) --no-print-directory trace-fault > $(TRACE_MUTANT)/compare.log 2>&1; \
	status=$$?; grep -v '^make' $(TRACE_MUTANT)/compare.log; \
	if [ $$status -eq 0 ]; then echo "ERROR the trace comparison passed the gated turn pointer"; exit 1; fi; \
	grep -q '^  first difference of the run: rxe_scan u_scan[0-3] core_clk cycle [0-9]* ([0-9.]* ns), port up_' \
	  $(TRACE_MUTANT)/compare.log || { echo "ERROR no run differs first at a partition's events"; exit 1; }; \
	if grep -q 'no trace\|not understood\|no end line\|no bench verdict\|no log' $(TRACE_MUTANT)/compare.log; then \
	  echo "ERROR the trace comparison failed on a missing or broken trace"; exit 1; fi; \
	echo "$$(grep -c '^test=.*TRACE FAIL' $(TRACE_MUTANT)/compare.log) runs differ, and the bench passed" \
	  "$$(grep -c '^test=.*BENCH PASS' $(TRACE_MUTANT)/compare.log) of them"; \
	echo "failed as expected on differing ports"

.PHONY: trace-mutant-binary
trace-mutant-binary:
	$(call sim_build,$(INSIDE_TOP),$(TRACE_MUTANT),$(TRACE_MUTANT_RTL) $(SIM_RAM_FILES) $(TRACE_BENCH))

trace-fault:
	$(call trace_runs,$(TRACE_MUTANT_BINARY),$(TRACE_MUTANT)/runs,$(TRACE_JOBS),$(call trace_rtl_run,$(TRACE_MUTANT_BINARY),$(TRACE_MUTANT)/runs))
	$(call trace_compare,$(TRACE_REFERENCE)/runs,$(TRACE_MUTANT)/runs)
