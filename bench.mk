# Testbench checks that look inside the cluster: gated clocks at idle, the merge walk rate and busy contexts at full load

include tools/sim.mk

INSIDE := $(B)/inside
INSIDE_TOP := rxe_inside_tb
INSIDE_BENCH := tb/rxe_inside_tb.sv tb/rxe_gate_edges.sv tb/rxe_walk_monitor.sv tb/rxe_rule_monitors.sv \
  tb/rxe_busy_monitor.sv
INSIDE_FILES = $(SIM_RTL) $(SIM_RAM_FILES) $(SIM_BENCH) $(INSIDE_BENCH)
INSIDE_BINARY := $(call sim_binary,$(INSIDE_TOP),$(INSIDE))

GATE_TESTS := idle partial
WALK_PENDING_ROW := merge_cycles_per_chunk

.PHONY: ci-gates-idle ci-gates-idle-selftest ci-walk-rate ci-walk-rate-selftest ci-bench-extra

$(INSIDE_BINARY): $(INSIDE_FILES)
	$(call sim_build,$(INSIDE_TOP),$(INSIDE),$(INSIDE_FILES))

# $(call inside_run,BINARY,TEST,LOG,DIR): one run from DIR, where the run finds tests/cases/
inside_run = (cd $(4) && $(abspath $(1)) +test=$(2) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD)) > $(3) 2>&1

# $(call gate_runs,BINARY,DIR): the idle runs; each passes with BENCH PASS and GATES PASS
define gate_runs
	@failed=0; \
	for test in $(GATE_TESTS); do \
	  log=$(2)/$$test.log; \
	  $(call inside_run,$(1),$$test,$$log,$(CURDIR)); \
	  grep '^WINDOW\|^GATE ' $$log; \
	  bench=$$(grep '^BENCH' $$log | tail -n 1); \
	  gates=$$(grep '^GATES' $$log | tail -n 1); \
	  echo "test=$$test: $${bench:-no testbench verdict}, $${gates:-no gate verdict}"; \
	  case "$$bench|$$gates" in "BENCH PASS|GATES PASS:"*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	[ $$failed -eq 0 ]
endef

ci-gates-idle: $(INSIDE_BINARY)
	$(call gate_runs,$(INSIDE_BINARY),$(INSIDE))

# Bad input: the test enable of u_scan1's root gate inverted, which keeps that partition clocked
GATES_MUTANT := $(INSIDE)/gates-selftest
GATES_MUTANT_RTL = $(patsubst rtl/%,$(GATES_MUTANT)/rtl/%,$(SIM_RTL))

ci-gates-idle-selftest: $(SIM_RAM_FILES)
	rm -rf $(GATES_MUTANT)
	@mkdir -p $(GATES_MUTANT)/rtl
	cp $(SIM_RTL) $(GATES_MUTANT)/rtl/
	sed -i '/rxe_scan u_scan1 (/,/);/s/\.scan_en(scan_en)/.scan_en(!scan_en)/' $(GATES_MUTANT)/rtl/rxe_cluster.sv
	@[ "$$(grep -c '(!scan_en)' $(GATES_MUTANT)/rtl/rxe_cluster.sv)" = 1 ] \
	  || { echo "ERROR the mutant was not applied to u_scan1"; exit 1; }
	@[ "$$(grep -c 'scan_en' rtl/rxe_scan.sv)" = 2 ] \
	  || { echo "ERROR scan_en of rxe_scan reaches more than its root gate, so the mutant differs from the draw's"; exit 1; }
	$(call sim_build,$(INSIDE_TOP),$(GATES_MUTANT),$(GATES_MUTANT_RTL) $(SIM_RAM_FILES) $(SIM_BENCH) $(INSIDE_BENCH))
	@$(MAKE) --no-print-directory inside-gates-fault > $(GATES_MUTANT)/runs.log 2>&1; \
	status=$$?; grep -v '^make' $(GATES_MUTANT)/runs.log; \
	if [ $$status -eq 0 ]; then echo "ERROR the gate check passed the mutant"; exit 1; fi; \
	for test in $(GATE_TESTS); do \
	  grep -q 'u_scan1.u_root_gate ERROR' $(GATES_MUTANT)/$$test.log \
	    || { echo "ERROR test=$$test failed, but not on u_scan1's root gate"; exit 1; }; \
	done; \
	echo "failed as expected on u_scan1's root gate in every run"

.PHONY: inside-gates-fault
inside-gates-fault:
	$(call gate_runs,$(call sim_binary,$(INSIDE_TOP),$(GATES_MUTANT)),$(GATES_MUTANT))

# The walk rate stays a listed miss while tb/pending holds its row: the run's MISS then passes, and a run
# that meets the rate fails until the row is removed. A run that measured no walk, or a walk that
# did not resolve its chain from ended passes, fails either way.
# $(call walk_rate,BINARY,DIR,LOG,PENDING): the run from DIR, which holds tests/cases/walk.hex
define walk_rate
	@log=$(3); \
	$(call inside_run,$(1),walk,$$log,$(2)); \
	grep '^WALK\|^FIGURE walk' $$log; \
	bench=$$(grep '^BENCH' $$log | tail -n 1); \
	verdict=$$(grep '^WALK RATE' $$log | tail -n 1); \
	listed=0; grep -q '^$(WALK_PENDING_ROW) ' $(4) && listed=1; \
	echo "test=walk: $${bench:-no testbench verdict}, $${verdict:-no walk verdict}"; \
	if [ "$$bench" != "BENCH PASS" ]; then exit 1; fi; \
	case "$$verdict" in \
	  "WALK RATE PASS:"*) [ $$listed -eq 0 ] \
	    || { echo "ERROR the walk meets its rate, so $(WALK_PENDING_ROW) must leave $(4)"; exit 1; } ;; \
	  "WALK RATE MISS:"*) [ $$listed -eq 1 ] \
	    || { echo "ERROR the walk rate misses and $(4) does not list $(WALK_PENDING_ROW)"; exit 1; }; \
	    echo "listed miss: $(WALK_PENDING_ROW) in $(4)" ;; \
	  *) exit 1 ;; \
	esac
endef

WALK_TEST := $(INSIDE)/walk-selftest

ci-walk-rate: $(INSIDE_BINARY)
	$(call walk_rate,$(INSIDE_BINARY),$(CURDIR),$(INSIDE)/walk.log,tb/pending)

# Bad inputs: the script with speculation off, whose chains are all rescanned, must fail with the row
# listed; and while the row is listed, the run must fail on a copy of tb/pending without it.
ci-walk-rate-selftest: $(INSIDE_BINARY)
	rm -rf $(WALK_TEST)
	@mkdir -p $(WALK_TEST)/spec-off/tests/cases $(WALK_TEST)/no-row/tests/cases
	sed 's/^01000004000000f1$$/01000004000000f0/' tests/cases/walk.hex > $(WALK_TEST)/spec-off/tests/cases/walk.hex
	@[ "$$(grep -c '^01000004000000f0$$' $(WALK_TEST)/spec-off/tests/cases/walk.hex)" = 1 ] \
	  || { echo "ERROR speculation was not turned off in the script copy"; exit 1; }
	@$(MAKE) --no-print-directory inside-walk-fault DIR=$(WALK_TEST)/spec-off PENDING=tb/pending \
	  > $(WALK_TEST)/spec-off.log 2>&1; \
	status=$$?; grep -v '^make' $(WALK_TEST)/spec-off.log; \
	if [ $$status -eq 0 ]; then echo "ERROR the walk check passed chains that were rescanned"; exit 1; fi; \
	grep -q '^WALK RATE FAIL' $(WALK_TEST)/spec-off/walk.log \
	  || { echo "ERROR the walk check failed, but not with WALK RATE FAIL"; exit 1; }; \
	echo "failed as expected: rescanned chains"
	@if grep -q '^$(WALK_PENDING_ROW) ' tb/pending; then \
	  cp tests/cases/walk.hex $(WALK_TEST)/no-row/tests/cases/; \
	  grep -v '^$(WALK_PENDING_ROW) ' tb/pending > $(WALK_TEST)/no-row/pending; \
	  $(MAKE) --no-print-directory inside-walk-fault DIR=$(WALK_TEST)/no-row PENDING=$(WALK_TEST)/no-row/pending \
	    > $(WALK_TEST)/no-row.log 2>&1; \
	  status=$$?; grep -v '^make' $(WALK_TEST)/no-row.log; \
	  if [ $$status -eq 0 ]; then echo "ERROR the walk check passed a miss that tb/pending does not list"; exit 1; fi; \
	  grep -q '^WALK RATE MISS' $(WALK_TEST)/no-row/walk.log \
	    || { echo "ERROR the walk check failed, but not with WALK RATE MISS"; exit 1; }; \
	  echo "failed as expected: a miss without its row"; \
	else \
	  echo "$(WALK_PENDING_ROW) is not listed, so no unlisted miss is tried"; \
	fi

.PHONY: inside-walk-fault
inside-walk-fault:
	$(call walk_rate,$(INSIDE_BINARY),$(DIR),$(DIR)/walk.log,$(PENDING))

# Busy contexts over test=full_load's window, counted at the four partitions' ports: the run passes with
# BENCH PASS, BUSY PASS and every figure below printed
FULL_LOAD_FIGURES := full_load_start_ns full_load_end_ns full_load_window_cycles full_load_busy_contexts \
  full_load_busy_contexts_u_scan0 full_load_busy_contexts_u_scan1 full_load_busy_contexts_u_scan2 \
  full_load_busy_contexts_u_scan3 full_load_busy_least

# $(call full_load_busy,BINARY,DIR,LOG): the run from DIR, which holds tests/cases/full_load.hex
define full_load_busy
	@log=$(3); \
	$(call inside_run,$(1),full_load,$$log,$(2)); \
	grep '^BUSY\|^FIGURE full_load' $$log; \
	bench=$$(grep '^BENCH' $$log | tail -n 1); \
	verdict=$$(grep '^BUSY PASS\|^BUSY FAIL' $$log | tail -n 1); \
	echo "test=full_load: $${bench:-no testbench verdict}, $${verdict:-no busy verdict}"; \
	missing=0; \
	for figure in $(FULL_LOAD_FIGURES); do \
	  grep -q "^FIGURE $$figure " $$log || { echo "ERROR no FIGURE $$figure"; missing=1; }; \
	done; \
	case "$$bench|$$verdict" in "BENCH PASS|BUSY PASS:"*) [ $$missing -eq 0 ] ;; *) exit 1 ;; esac
endef

.PHONY: ci-full-load-busy ci-full-load-busy-selftest inside-full-load-fault

ci-full-load-busy: $(INSIDE_BINARY)
	$(call full_load_busy,$(INSIDE_BINARY),$(CURDIR),$(INSIDE)/full_load.log)

# Bad inputs: the script with speculation off, whose held chunks wait for their gaps with no pass, and the
# script without the window's start mark
FULL_LOAD_TEST := $(INSIDE)/full-load-selftest

ci-full-load-busy-selftest: $(INSIDE_BINARY)
	rm -rf $(FULL_LOAD_TEST)
	@mkdir -p $(FULL_LOAD_TEST)/spec-off/tests/cases $(FULL_LOAD_TEST)/no-window/tests/cases
	sed 's/^01000004000000f1$$/01000004000000f0/' tests/cases/full_load.hex \
	  > $(FULL_LOAD_TEST)/spec-off/tests/cases/full_load.hex
	@[ "$$(grep -c '^01000004000000f0$$' $(FULL_LOAD_TEST)/spec-off/tests/cases/full_load.hex)" = 1 ] \
	  || { echo "ERROR speculation was not turned off in the script copy"; exit 1; }
	sed 's/^120000000000000c$$/1600000000000063/' tests/cases/full_load.hex \
	  > $(FULL_LOAD_TEST)/no-window/tests/cases/full_load.hex
	@[ "$$(grep -c '^1600000000000063$$' $(FULL_LOAD_TEST)/no-window/tests/cases/full_load.hex)" = 1 ] \
	  || { echo "ERROR the start mark was not taken out of the script copy"; exit 1; }
	@for copy in spec-off no-window; do \
	  $(MAKE) --no-print-directory inside-full-load-fault DIR=$(FULL_LOAD_TEST)/$$copy > $(FULL_LOAD_TEST)/$$copy.log 2>&1; \
	  status=$$?; grep -v '^make' $(FULL_LOAD_TEST)/$$copy.log; \
	  if [ $$status -eq 0 ]; then echo "ERROR the busy check passed the $$copy copy"; exit 1; fi; \
	done
	@grep -q '^BUSY FAIL: fewer than 64 contexts busy' $(FULL_LOAD_TEST)/spec-off/full_load.log \
	  || { echo "ERROR the spec-off copy failed, but not on busy contexts"; exit 1; }
	@grep -q '^BUSY FAIL: the window .* was never opened' $(FULL_LOAD_TEST)/no-window/full_load.log \
	  || { echo "ERROR the no-window copy failed, but not on a missing window"; exit 1; }
	@echo "failed as expected: no pass in the window, and no window"

inside-full-load-fault:
	$(call full_load_busy,$(INSIDE_BINARY),$(DIR),$(DIR)/full_load.log)

# Directed cases kept apart from the sign-off bench's twelve runs, each written for a fault found
# after the freeze or for a rule of requests that meet (rules_*)
BENCH_EXTRA := flush_after_full mbist_sweep rules_mbist rules_close rules_walk rules_age rules_context rules_park joint joint_modes \
  rules_cancel rules_rescan_close rules_queued_close rules_inorder_held

# A late chunk of a reopened flow, the rest of a chunk cut by a core reset, a table read behind a stalled egress
BENCH_EXTRA += rules_reopen rules_reset_tail rules_stalled_read

# A chunk behind a gap after a held run, sorted while the chunk before the run is in flight and no slot is free
BENCH_EXTRA += rules_held_run_full

# Held runs whose chunks arrive out of order, then a chunk after the run while the chunk below it is in
# flight and no slot is free: it waits when the run has no missing byte, and finds no slot otherwise
BENCH_EXTRA += rules_held_run_order

# Chunks behind a gap, one a flow and in growing runs, sent back to back while their flows' first chunks
# scan: no first beat may wait
BENCH_EXTRA += rules_held_ready

ci-bench-extra:
	@$(MAKE) --no-print-directory -f tools/sim.mk sim SIM_DIR=$(B)/ci/extra SIM_TESTS="$(BENCH_EXTRA)"

# The rule cases whose requests meet inside the cluster, run again with monitors that count the meetings;
# a run passes with BENCH PASS and REACH PASS, so a case that no longer brings its requests together fails
RULE_REACH_TESTS := rules_close rules_walk rules_park

.PHONY: ci-rules-reach

# $(call rule_reach,BINARY,DIR,TESTS): each run from the repository root, its log in DIR
define rule_reach
	@failed=0; \
	for test in $(3); do \
	  log=$(2)/$$test.log; \
	  $(call inside_run,$(1),$$test,$$log,$(CURDIR)); \
	  grep '^REACHED' $$log; \
	  bench=$$(grep '^BENCH' $$log | tail -n 1); \
	  reach=$$(grep '^REACH PASS\|^REACH FAIL' $$log | tail -n 1); \
	  echo "test=$$test: $${bench:-no testbench verdict}, $${reach:-no reach verdict}"; \
	  case "$$bench|$$reach" in "BENCH PASS|REACH PASS:"*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	[ $$failed -eq 0 ]
endef

ci-rules-reach: $(INSIDE_BINARY)
	$(call rule_reach,$(INSIDE_BINARY),$(INSIDE),$(RULE_REACH_TESTS))

# Bad inputs for test=rules_park, each a copy of the RTL that must fail the reach check:
#  - overlap: only chunks without skip park at the write side, so stale overlaps take the head's park and
#    the records stay the same
#  - credit: a RELEASE also returns the slot's credit, so a slot can hold it while its beats are parked
#  - length: a stale final parked at the write side sends its own last byte, not the one before E, which
#    must fail the testbench on records
#  - probe: the dispatcher's park assertion without its context compare, so the first FIRST at the head while
#    two chunks are parked must stop the run on the assertion
PARK_TEST := $(B)/park-selftest
PARK_MUTANTS := overlap credit length probe
park_mutant_overlap := s/\(unreleased\[current_context\]\[1\] & ~early_length_valid\);$$/\1 \& (current_skip == 8'd0);/
park_mutant_credit := s/\.credit_valid(credit_valid & ~credit_release),/.credit_valid(credit_valid),/
park_mutant_length := s/early_length_last <= write_stale ? current_skip - 8'd1 : write_last;/early_length_last <= write_last;/
park_mutant_probe := s/^\(  *\)\& (head_context == park_context);$$/\1\& 1'b1;/
park_verdict_overlap := REACH FAIL: not reached: a stale final beat parked
park_verdict_credit := REACH FAIL: a slot held its credit
park_verdict_length := BENCH FAIL
park_verdict_probe := Assertion failed in rxe_inside_tb.bench.dut.u_core.u_dispatch: FIRST at the head for context

.PHONY: park-reach-selftest $(PARK_MUTANTS:%=park-mutant-%)

park-reach-selftest: $(PARK_MUTANTS:%=park-mutant-%)

$(PARK_MUTANTS:%=park-mutant-%): park-mutant-%: $(SIM_RAM_FILES)
	rm -rf $(PARK_TEST)/$*
	@mkdir -p $(PARK_TEST)/$*/rtl
	cp $(SIM_RTL) $(PARK_TEST)/$*/rtl/
	sed -i "$(park_mutant_$*)" $(PARK_TEST)/$*/rtl/rxe_dispatch.sv
	@[ "$$(diff rtl/rxe_dispatch.sv $(PARK_TEST)/$*/rtl/rxe_dispatch.sv | grep -c '^>')" = 1 ] \
	  || { echo "ERROR the $* mutant did not change exactly one line"; exit 1; }
	$(call sim_build,$(INSIDE_TOP),$(PARK_TEST)/$*,$(patsubst rtl/%,$(PARK_TEST)/$*/rtl/%,$(SIM_RTL)) $(SIM_RAM_FILES) $(SIM_BENCH) $(INSIDE_BENCH))
	@$(MAKE) --no-print-directory park-reach-fault MUTANT=$* > $(PARK_TEST)/$*/runs.log 2>&1; \
	status=$$?; grep -v '^make' $(PARK_TEST)/$*/runs.log; \
	if [ $$status -eq 0 ]; then echo "ERROR test=rules_park passed the $* mutant"; exit 1; fi; \
	grep -q -F '$(park_verdict_$*)' $(PARK_TEST)/$*/rules_park.log \
	  || { echo "ERROR test=rules_park failed on the $* mutant, but not with '$(park_verdict_$*)'"; exit 1; }; \
	echo "failed as expected on the $* mutant: $(park_verdict_$*)"

.PHONY: park-reach-fault
park-reach-fault:
	$(call rule_reach,$(call sim_binary,$(INSIDE_TOP),$(PARK_TEST)/$(MUTANT)),$(PARK_TEST)/$(MUTANT),rules_park)

# Rule cases that fail on the present RTL, each a row of tb/pending, run apart so that CI runs only the
# passing ones; this target fails until the RTL is fixed, and with the list empty it has nothing to run
BENCH_EXTRA_MISSES :=

.PHONY: bench-extra-misses

bench-extra-misses:
ifeq ($(strip $(BENCH_EXTRA_MISSES)),)
	@echo "no rule case is listed as a miss"
else
	@$(MAKE) --no-print-directory -f tools/sim.mk sim SIM_DIR=$(B)/ci/extra SIM_TESTS="$(BENCH_EXTRA_MISSES)"
endif

# Bad input for the in-order minimum of test=inorder: a copy of the RTL in which no context's pick count
# stops at zero (rtl/rxe_dispatch_records.sv, 'due[c] != 4'd0' stuck at 1 for all 64 contexts) must fail
# the run below 8.00 bytes per cycle, as the printed figure reads it. The same change on one context
# alone still takes 13,918 cycles.
INORDER_MUTANT := $(B)/inorder-selftest
INORDER_MUTANT_RTL = $(patsubst rtl/%,$(INORDER_MUTANT)/rtl/%,$(SIM_RTL))

.PHONY: inorder-rate-selftest
inorder-rate-selftest: $(SIM_RAM_FILES)
	rm -rf $(INORDER_MUTANT)
	@mkdir -p $(INORDER_MUTANT)/rtl
	cp $(SIM_RTL) $(INORDER_MUTANT)/rtl/
	sed -i "s/end else if (tick && due\[c\] != 4'd0) begin/end else if (tick \&\& 1'b1) begin/" \
	  $(INORDER_MUTANT)/rtl/rxe_dispatch_records.sv
	@[ "$$(grep -c "tick && 1'b1" $(INORDER_MUTANT)/rtl/rxe_dispatch_records.sv)" = 1 ] \
	  || { echo "ERROR the mutant was not applied to the pick count"; exit 1; }
	$(call sim_build,rxe_tb,$(INORDER_MUTANT),$(INORDER_MUTANT_RTL) $(SIM_RAM_FILES) $(SIM_BENCH))
	@log=$(INORDER_MUTANT)/inorder.log; \
	$(call sim_binary,rxe_tb,$(INORDER_MUTANT)) +test=inorder +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	grep '^FIGURE\|^BENCH\|ERROR' $$log; \
	grep -q '^BENCH FAIL' $$log || { echo "ERROR test=inorder passed the mutant"; exit 1; }; \
	grep -q 'bytes per cycle is below 8.00' $$log \
	  || { echo "ERROR test=inorder failed, but not on the in-order minimum"; exit 1; }; \
	echo "failed as expected: the in-order rate below 8.00"

# The in-order rate over other draws of test=inorder's mixed rounds, each with its own flows, flow order and
# chunk lengths, generated into the build folder at run time. Every figure is printed, and a draw below 8.00
# as printed, a failed run or a run without its figure fails the target. It fails on the present RTL, so it
# stands in tb/pending and runs outside CI.
INORDER_DRAWS ?= 1 2 3 4 5 6 7 8 9 10 11 12
INORDER_DRAW_DIR := $(B)/inorder-draws

.PHONY: inorder-draws
inorder-draws: $(SIM_DIR)/obj/Vrxe_tb
	rm -rf $(INORDER_DRAW_DIR)
	@mkdir -p $(INORDER_DRAW_DIR)/tests/cases
	python3 model/make_cases.py --out $(INORDER_DRAW_DIR)/tests/cases inorder_draw --inorder-draws $(INORDER_DRAWS)
	@failed=0; \
	for draw in $(INORDER_DRAWS); do \
	  log=$(INORDER_DRAW_DIR)/inorder_draw_$$draw.log; \
	  (cd $(INORDER_DRAW_DIR) && $(abspath $(SIM_DIR)/obj/Vrxe_tb) +test=inorder_draw_$$draw +seed=$(SIM_SEED) \
	    +period_ns=$(SIM_PERIOD)) > $$log 2>&1; \
	  figure=$$(grep '^FIGURE inorder_bytes_per_cycle ' $$log | tail -n 1 | cut -d ' ' -f 3); \
	  window=$$(grep ' bytes in .* cycles ' $$log | tail -n 1 | cut -d ' ' -f 1,4); \
	  bench=$$(grep '^BENCH' $$log | tail -n 1); \
	  printf 'draw %-3s %-5s %-14s %s\n' $$draw "$${figure:-none}" "$${window:-no window}" "$${bench:-no verdict}"; \
	  case "$$figure|$$bench" in \
	    ?.??"|BENCH PASS") awk -v f=$$figure 'BEGIN { exit !(f >= 8.00) }' || failed=$$((failed + 1)) ;; \
	    *) failed=$$((failed + 1)) ;; \
	  esac; \
	done; \
	echo "$$failed of $(words $(INORDER_DRAWS)) draws below 8.00 or failed"; \
	[ $$failed -eq 0 ]

# Bad inputs for test=rules_cancel, copies of the RTL in which a closing also cancels the flow's speculative
# passes (rtl/rxe_dispatch_records.sv, cancel_hot): on every record, and on record 1 of context 6 alone as
# sign-off's draw applies it. A pass then holds the flow's lost record, which a pass never sends, so the
# run must fail on a missing lost record.
CANCEL_TEST := $(B)/cancel-selftest
CANCEL_MUTANTS := every context6
cancel_mutant_every := s/(kind\[c\]\[k\] != KIND_SPEC);$$/1'b1;/
cancel_mutant_context6 := s/(kind\[c\]\[k\] != KIND_SPEC);$$/((kind[c][k] != KIND_SPEC) || (c == 6 \&\& k == 1));/

.PHONY: rules-cancel-selftest $(CANCEL_MUTANTS:%=cancel-mutant-%)

rules-cancel-selftest: $(CANCEL_MUTANTS:%=cancel-mutant-%)

$(CANCEL_MUTANTS:%=cancel-mutant-%): cancel-mutant-%: $(SIM_RAM_FILES)
	rm -rf $(CANCEL_TEST)/$*
	@mkdir -p $(CANCEL_TEST)/$*/rtl
	cp $(SIM_RTL) $(CANCEL_TEST)/$*/rtl/
	sed -i "$(cancel_mutant_$*)" $(CANCEL_TEST)/$*/rtl/rxe_dispatch_records.sv
	@changed=$$(diff rtl/rxe_dispatch_records.sv $(CANCEL_TEST)/$*/rtl/rxe_dispatch_records.sv | grep '^>'); \
	[ "$$(echo "$$changed" | wc -l)" = 1 ] && echo "$$changed" | grep -q 'cancel_hot\[c\]\[k\] = ' \
	  || { echo "ERROR the $* mutant did not change the cancel_hot line alone"; exit 1; }
	$(call sim_build,rxe_tb,$(CANCEL_TEST)/$*,$(patsubst rtl/%,$(CANCEL_TEST)/$*/rtl/%,$(SIM_RTL)) $(SIM_RAM_FILES) $(SIM_BENCH))
	@log=$(CANCEL_TEST)/$*/rules_cancel.log; \
	$(call sim_binary,rxe_tb,$(CANCEL_TEST)/$*) +test=rules_cancel +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	grep '^\[cycle .*\] phase\|ERROR no lost record\|^BENCH' $$log; \
	grep -q '^BENCH FAIL' $$log || { echo "ERROR test=rules_cancel passed the $* mutant"; exit 1; }; \
	grep -q 'ERROR no lost record for flow' $$log \
	  || { echo "ERROR test=rules_cancel failed on the $* mutant, but not on a missing lost record"; exit 1; }; \
	echo "failed as expected on the $* mutant: a lost record missing"

# Survivors of sign-off's mutant draws that a case of the extra bench catches, each applied to a copy of the RTL
# exactly as the draw describes it, and the case that must fail on that copy with the line given
SURVIVOR_TEST := $(B)/survivors-selftest
SURVIVORS :=

.PHONY: mutants-survivors-selftest $(SURVIVORS:%=survivor-mutant-%)

mutants-survivors-selftest: $(SURVIVORS:%=survivor-mutant-%)

$(SURVIVORS:%=survivor-mutant-%): survivor-mutant-%: $(SIM_RAM_FILES)
	rm -rf $(SURVIVOR_TEST)/$*
	@mkdir -p $(SURVIVOR_TEST)/$*/rtl
	cp $(SIM_RTL) $(SURVIVOR_TEST)/$*/rtl/
	sed -i "$(survivor_sed_$*)" $(SURVIVOR_TEST)/$*/rtl/$(survivor_file_$*)
	@[ "$$(diff rtl/$(survivor_file_$*) $(SURVIVOR_TEST)/$*/rtl/$(survivor_file_$*) | grep -c '^>')" = 1 ] \
	  || { echo "ERROR the $* mutant did not change exactly one line of $(survivor_file_$*)"; exit 1; }
	@diff rtl/$(survivor_file_$*) $(SURVIVOR_TEST)/$*/rtl/$(survivor_file_$*) | grep '^[<>]'
	$(call sim_build,rxe_tb,$(SURVIVOR_TEST)/$*,$(patsubst rtl/%,$(SURVIVOR_TEST)/$*/rtl/%,$(SIM_RTL)) $(SIM_RAM_FILES) $(SIM_BENCH))
	@log=$(SURVIVOR_TEST)/$*/$(survivor_case_$*).log; \
	$(call sim_binary,rxe_tb,$(SURVIVOR_TEST)/$*) +test=$(survivor_case_$*) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) \
	  > $$log 2>&1; \
	grep -m 3 'ERROR' $$log; grep '^BENCH' $$log; \
	grep -q '^BENCH FAIL' $$log || { echo "ERROR test=$(survivor_case_$*) passed the $* mutant"; exit 1; }; \
	grep -q -F '$(survivor_verdict_$*)' $$log \
	  || { echo "ERROR test=$(survivor_case_$*) failed on the $* mutant, but not with '$(survivor_verdict_$*)'"; exit 1; }; \
	echo "failed as expected on the $* mutant: $$(grep -m 1 -F '$(survivor_verdict_$*)' $$log)"

# Survivors of the partition's draw that no case shows at the cluster ports, caught by the event monitor of the
# joint bench's partition ports, each with its runs and the line that every run must print:
#  - queue_second_bit12: rtl/rxe_scan_events.sv, bit 12 of the stored second word stuck at 1, so a DONE, CREDIT
#    or RELEASE that waited in the queue leaves with an unused bit set
#  - op_issued_pipe0: rtl/rxe_scan_pipe.sv, op_pending inverted in 'op_pending && issue_op' of pipe 0 alone, so
#    a table operation on pipe 0 issues again until its first copy ends, with a low READ event for each copy
#    of a read and a STATUS event for each copy of a STATUS
EVENT_SURVIVORS := queue_second_bit12 op_issued_pipe0
survivor_file_queue_second_bit12 := rxe_scan_events.sv
survivor_sed_queue_second_bit12 := s/^\(  *entries\[p\]\[e\] <= \)push_second\[p\];$$/\1push_second[p] | 32'h0000_1000;/
survivor_case_queue_second_bit12 := tables
survivor_verdict_queue_second_bit12_tables := with unused bits 00001000 set
survivor_file_op_issued_pipe0 := rxe_scan_pipe.sv
survivor_sed_op_issued_pipe0 := s/^\(  *end else if (\)op_pending && issue_op) begin$$/\1(pipe_id ? op_pending : !op_pending) \&\& issue_op) begin/
survivor_case_op_issued_pipe0 := tables mbist
survivor_verdict_op_issued_pipe0_tables := sent no high READ event in the cycle after the low one
survivor_verdict_op_issued_pipe0_mbist := with no STATUS owed

.PHONY: $(EVENT_SURVIVORS:%=survivor-mutant-%)

mutants-survivors-selftest: $(EVENT_SURVIVORS:%=survivor-mutant-%)

$(EVENT_SURVIVORS:%=survivor-mutant-%): survivor-mutant-%: $(SIM_RAM_FILES)
	rm -rf $(SURVIVOR_TEST)/$*
	@mkdir -p $(SURVIVOR_TEST)/$*/rtl
	cp $(SIM_RTL) $(SURVIVOR_TEST)/$*/rtl/
	sed -i "$(survivor_sed_$*)" $(SURVIVOR_TEST)/$*/rtl/$(survivor_file_$*)
	@[ "$$(diff rtl/$(survivor_file_$*) $(SURVIVOR_TEST)/$*/rtl/$(survivor_file_$*) | grep -c '^>')" = 1 ] \
	  || { echo "ERROR the $* mutant did not change exactly one line of $(survivor_file_$*)"; exit 1; }
	@diff rtl/$(survivor_file_$*) $(SURVIVOR_TEST)/$*/rtl/$(survivor_file_$*) | grep '^[<>]'
	@$(MAKE) --no-print-directory ci-joint-ports JOINT_RTL=$(SURVIVOR_TEST)/$*/rtl JOINT=$(SURVIVOR_TEST)/$* \
	  JOINT_TESTS="$(survivor_case_$*)" > $(SURVIVOR_TEST)/$*/runs.log 2>&1; \
	status=$$?; grep '^test=' $(SURVIVOR_TEST)/$*/runs.log; \
	if [ $$status -eq 0 ]; then echo "ERROR the event checks passed the $* mutant"; exit 1; fi; \
	$(foreach test,$(survivor_case_$*),grep -q -F '$(survivor_verdict_$*_$(test))' $(SURVIVOR_TEST)/$*/$(test).log \
	  || { echo "ERROR test=$(test) failed on the $* mutant, but not with '$(survivor_verdict_$*_$(test))'"; exit 1; }; \
	echo "failed as expected on the $* mutant, test=$(test): $$(grep -m 1 -F '$(survivor_verdict_$*_$(test))' \
	  $(SURVIVOR_TEST)/$*/$(test).log)";)

# The joint transfer's runs with the partition ports checked as well, and the table reads of test=tables and
# STATUS operations of test=mbist with the partitions' upstream events checked: each passes with BENCH PASS,
# PORTS PASS and EVENTS PASS. JOINT_RTL names another RTL folder, such as a changed copy in the build folder.
JOINT ?= $(B)/joint
JOINT_TOP := rxe_joint_tb
JOINT_TESTS := joint joint_modes tables mbist
JOINT_RTL ?= rtl
JOINT_RTL_FILES = $(JOINT_RTL)/rxe_pkg.sv $(filter-out %/rxe_pkg.sv,$(sort $(wildcard $(JOINT_RTL)/*.sv)))
JOINT_BENCH := tb/rxe_joint_tb.sv tb/rxe_port_monitor.sv tb/rxe_event_monitor.sv
JOINT_FILES = $(JOINT_RTL_FILES) $(SIM_RAM_FILES) $(SIM_BENCH) $(JOINT_BENCH)
JOINT_BINARY := $(call sim_binary,$(JOINT_TOP),$(JOINT))

.PHONY: ci-joint-ports

$(JOINT_BINARY): $(JOINT_FILES)
	$(call sim_build,$(JOINT_TOP),$(JOINT),$(JOINT_FILES))

ci-joint-ports: $(JOINT_BINARY)
	@failed=0; \
	for test in $(JOINT_TESTS); do \
	  log=$(JOINT)/$$test.log; \
	  $(call inside_run,$(JOINT_BINARY),$$test,$$log,$(CURDIR)); \
	  grep '^REACH\|^COLLIDE\|PORT ERROR\|EVENT ERROR\|^EVENTS per' $$log | head -n 40; \
	  bench=$$(grep '^BENCH' $$log | tail -n 1); \
	  ports=$$(grep '^PORTS' $$log | tail -n 1); \
	  events=$$(grep '^EVENTS PASS\|^EVENTS FAIL' $$log | tail -n 1); \
	  echo "test=$$test: $${bench:-no testbench verdict}, $${ports:-no port verdict}, $${events:-no event verdict}"; \
	  case "$$bench|$$ports|$$events" in "BENCH PASS|PORTS PASS:"*"|EVENTS PASS:"*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	[ $$failed -eq 0 ]

# Bad input: a copy of the RTL whose joint pick is never voided by the records of the last two cycles
# (rtl/rxe_dispatch_records.sv, joint_valid), so a direct chunk and a joint transfer can take one slot. The
# credit count at the partition ports must fail test=joint.
JOINT_MUTANT := $(B)/joint-selftest

.PHONY: ci-joint-ports-selftest
ci-joint-ports-selftest: $(SIM_RAM_FILES)
	rm -rf $(JOINT_MUTANT)
	@mkdir -p $(JOINT_MUTANT)/rtl
	cp $(SIM_RTL) $(JOINT_MUTANT)/rtl/
	sed -i 's/^  assign joint_valid = joint_found & joint_same_parts & .*$$/  assign joint_valid = joint_found \& joint_same_parts;/' \
	  $(JOINT_MUTANT)/rtl/rxe_dispatch_records.sv
	@[ "$$(grep -c '^  assign joint_valid = joint_found & joint_same_parts;$$' $(JOINT_MUTANT)/rtl/rxe_dispatch_records.sv)" = 1 ] \
	  || { echo "ERROR the mutant was not applied to the joint pick's void"; exit 1; }
	@$(MAKE) --no-print-directory ci-joint-ports JOINT_RTL=$(JOINT_MUTANT)/rtl JOINT=$(JOINT_MUTANT) JOINT_TESTS=joint \
	  > $(JOINT_MUTANT)/runs.log 2>&1; \
	status=$$?; grep -v '^make\|^verilator' $(JOINT_MUTANT)/runs.log | head -n 30; \
	if [ $$status -eq 0 ]; then echo "ERROR the port checks passed the mutant"; exit 1; fi; \
	grep -q "credit of slot .* is not held" $(JOINT_MUTANT)/joint.log \
	  || { echo "ERROR test=joint failed, but not on a credit"; exit 1; }; \
	echo "failed as expected: a FIRST without its slot's credit"

# The answer monitor on a copy of the partition whose answer register never clears, which must fail
ANSWER_FAULT := $(B)/answer-fault
ANSWER_FAULT_RTL = $(patsubst rtl/%,$(ANSWER_FAULT)/rtl/%,$(SIM_RTL))

.PHONY: answer-monitor-selftest
answer-monitor-selftest: $(SIM_RAM_FILES)
	rm -rf $(ANSWER_FAULT)
	@mkdir -p $(ANSWER_FAULT)/rtl
	cp $(SIM_RTL) $(ANSWER_FAULT)/rtl/
	sed -i 's/answer_high_valid <= answer_valid;/answer_high_valid <= answer_valid | answer_high_valid;/' \
	  $(ANSWER_FAULT)/rtl/rxe_scan_events.sv
	@grep -q 'answer_high_valid <= answer_valid | answer_high_valid;' $(ANSWER_FAULT)/rtl/rxe_scan_events.sv \
	  || { echo "ERROR the answer register was not changed in the copy"; exit 1; }
	$(call sim_build,$(INSIDE_TOP),$(ANSWER_FAULT),$(ANSWER_FAULT_RTL) $(SIM_RAM_FILES) $(SIM_BENCH) $(INSIDE_BENCH))
	@$(call sim_binary,$(INSIDE_TOP),$(ANSWER_FAULT)) +test=tables +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) \
	  > $(ANSWER_FAULT)/tables.log 2>&1; \
	if grep -q 'table read answer while another is still leaving' $(ANSWER_FAULT)/tables.log; then \
	  echo "failed as expected: $$(grep -m 1 'table read answer while' $(ANSWER_FAULT)/tables.log)"; \
	else echo "ERROR the answer monitor passed a register that never clears"; exit 1; fi
