# Checks of every landing: make ci
# Each step is a target of its own, so that one can be rerun alone (make ci-bench-rxe_scan).

include tools/equivalence.mk
include bench.mk

CI := $(B)/ci
CI_JOBS ?= 8
BENCH_CHECKS := lock,design,bench,mutants

# Waves of steps that run side by side. Each wave reads what the ones before it built, and no two steps
# of one wave make the same target.
CI_FIRST := bench-rxe_scan bench-rxe_cluster flow synth-cluster floorplan-selftest gates-idle
CI_SECOND := equivalence early-rxe_scan floorplan-rxe_scan flow-cluster random walk-rate gates-idle-selftest full-load-busy
CI_THIRD := early-rxe_cluster floorplan-rxe_cluster coverage-rxe_scan coverage-rxe_cluster walk-rate-selftest bench-extra rules-reach joint-ports full-load-busy-selftest

.PHONY: ci ci-bench-rxe_scan ci-bench-rxe_cluster ci-synth-cluster ci-flow-cluster ci-early-rxe_scan ci-early-rxe_cluster \
  ci-floorplan-rxe_scan ci-floorplan-rxe_cluster ci-floorplan-selftest check-floorplan check-floorplan-selftest \
  ci-coverage-rxe_scan ci-coverage-rxe_cluster ci-random

# A failed step does not stop the others; the last line counts them.
ci:
	@bash scripts/run_steps.sh $(CI)/steps "$(CI_FIRST)" "$(CI_SECOND)" "$(CI_THIRD)"

# Lock, design, testbench and mutants of each level
ci-bench-rxe_scan ci-bench-rxe_cluster:
	signoff run signoff/$(@:ci-bench-%=%).toml --only $(BENCH_CHECKS) -j $(CI_JOBS) --out $(CI)/$(@:ci-bench-%=%).bench

# The top, synthesized and placed on the partition's views
ci-synth-cluster: synth-cluster

ci-flow-cluster:
	$(MAKE) --no-print-directory SCAN_VIEWS_FROM=place views-scan place-cluster

# Seeded random reordering cases kept in tests/cases, apart from the sign-off bench, and a changed copy that
# must fail
ci-random:
	$(MAKE) --no-print-directory -f tb/random.mk SIM_DIR=$(CI)/random/verif RANDOM_DIR=$(CI)/random \
	  random-kept random-selftest

# Constraints and taps before routing, on each level's placed DEF
ci-early-rxe_scan ci-early-rxe_cluster:
	signoff run signoff/$(@:ci-early-%=%).toml --early $(B)/$(@:ci-early-%=%)/place.def -j $(CI_JOBS) \
	  --out $(CI)/$(@:ci-early-%=%).early

# Line and branch coverage of every testbench run, at each level
ci-coverage-rxe_scan ci-coverage-rxe_cluster:
	signoff run signoff/$(@:ci-coverage-%=%).toml --only coverage -j 2 --out $(CI)/$(@:ci-coverage-%=%).coverage

# Floorplan and scan rules
check-floorplan: ci-floorplan-rxe_scan ci-floorplan-rxe_cluster

# The top's chains run through the partition's, so its check reads the partition's DEF for their lengths
ci-floorplan-rxe_scan ci-floorplan-rxe_cluster:
	python3 scripts/check_floorplan.py $(@:ci-floorplan-%=%) --config flow/$(@:ci-floorplan-%=%)/config.mk \
	  --def $(B)/$(@:ci-floorplan-%=%)/place.def --var RXE_ROOT=$(CURDIR) --var RXE_BUILD=$(abspath $(B)/$(@:ci-floorplan-%=%)) \
	  $(if $(filter %rxe_cluster,$@),--partition-def $(B)/rxe_scan/place.def)

check-floorplan-selftest ci-floorplan-selftest:
	bash scripts/check_floorplan_selftest.sh
