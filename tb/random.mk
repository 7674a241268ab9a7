# Seeded random reordering runs, apart from the sign-off bench's twelve

SIM_DIR ?= build/verif
RANDOM_DIR ?= build/random
RANDOM_FIRST ?= 1
RANDOM_COUNT ?= 200
RANDOM_SEEDS ?= $(shell seq $(RANDOM_FIRST) $$(($(RANDOM_FIRST) + $(RANDOM_COUNT) - 1)))
# Kept seeds that fail, each a row of tb/pending, run apart so that CI runs only the passing ones
RANDOM_MISSES :=
RANDOM_CASES := $(patsubst tests/cases/random_%.hex,%,$(sort $(wildcard tests/cases/random_*.hex)))
RANDOM_KEPT := $(filter-out $(RANDOM_MISSES),$(RANDOM_CASES))
RANDOM_JOBS ?= 2
RANDOM_BENCH := $(SIM_DIR)/obj/Vrxe_tb

.PHONY: random random-kept random-misses random-selftest bench-binary

bench-binary:
	$(MAKE) --no-print-directory -f tools/sim.mk SIM_DIR=$(SIM_DIR) $(RANDOM_BENCH)

# $(call run_seeds,FOLDER,SEEDS): every case FOLDER/tests/cases/random_SEED.hex, with the bench
# drawing from the same seed; a run passes only on a last BENCH line of BENCH PASS
define run_seeds
	@printf '%s\n' $(2) | xargs -P $(RANDOM_JOBS) -I{} sh -c \
	  'cd $(1) && $(abspath $(RANDOM_BENCH)) +test=random_{} +seed={} > random_{}.log 2>&1; \
	   verdict=$$(grep "^BENCH" random_{}.log | tail -n 1); \
	   echo "random_{} $${verdict:-no verdict} $$(grep -m 1 ERROR random_{}.log)"' | sort -V > $(1)/verdicts.txt
	@grep -v ' BENCH PASS' $(1)/verdicts.txt || true
	@echo "$$(grep -c ' BENCH PASS' $(1)/verdicts.txt) passed," \
	  "$$(grep -vc ' BENCH PASS' $(1)/verdicts.txt) failed of $(words $(2)) seeds"
	@[ $$(grep -c ' BENCH PASS' $(1)/verdicts.txt) -eq $(words $(2)) ]
endef

# New seeds, generated into the run folder
random: bench-binary
	rm -rf $(RANDOM_DIR)/sweep
	@mkdir -p $(RANDOM_DIR)/sweep/tests/cases
	python3 model/make_cases.py --out $(RANDOM_DIR)/sweep/tests/cases random --random-seeds $(RANDOM_SEEDS)
	$(call run_seeds,$(RANDOM_DIR)/sweep,$(RANDOM_SEEDS))

# The seeds kept in tests/cases
random-kept: bench-binary
	@test -n "$(RANDOM_KEPT)" || { echo "no random case in tests/cases"; exit 1; }
	rm -rf $(RANDOM_DIR)/kept
	@mkdir -p $(RANDOM_DIR)/kept
	ln -s $(abspath tests) $(RANDOM_DIR)/kept/tests
	$(call run_seeds,$(RANDOM_DIR)/kept,$(RANDOM_KEPT))

# The listed misses, which fail until the RTL is fixed
ifeq ($(strip $(RANDOM_MISSES)),)
random-misses:
	@echo "no random case is listed as a miss"
else
random-misses: bench-binary
	rm -rf $(RANDOM_DIR)/misses
	@mkdir -p $(RANDOM_DIR)/misses
	ln -s $(abspath tests) $(RANDOM_DIR)/misses/tests
	$(call run_seeds,$(RANDOM_DIR)/misses,$(RANDOM_MISSES))
endif

# The first kept case with the offset of one expected match record changed must fail
random-selftest: bench-binary
	rm -rf $(RANDOM_DIR)/selftest
	@mkdir -p $(RANDOM_DIR)/selftest/tests/cases
	python3 scripts/change_record.py tests/cases/random_$(firstword $(RANDOM_KEPT)).hex \
	  $(RANDOM_DIR)/selftest/tests/cases/random_$(firstword $(RANDOM_KEPT)).hex
	cd $(RANDOM_DIR)/selftest && $(abspath $(RANDOM_BENCH)) +test=random_$(firstword $(RANDOM_KEPT)) \
	  +seed=$(firstword $(RANDOM_KEPT)) > bad.log 2>&1 || true
	@grep -m 1 ERROR $(RANDOM_DIR)/selftest/bad.log || true
	@if [ "$$(grep '^BENCH' $(RANDOM_DIR)/selftest/bad.log | tail -n 1 | cut -c1-10)" = "BENCH FAIL" ] \
	  && grep -q 'ERROR record .*, expected' $(RANDOM_DIR)/selftest/bad.log; then \
	  echo "the changed case fails on its record, as it must"; \
	else echo "the changed case did not fail on its record"; exit 1; fi
