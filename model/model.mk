# Murphi models of the gap and merge protocol and the flow-table pipeline

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_NAMES := gap_merge flow_pipeline

# gap_merge has a restart rule, so a state with only self-loops left is a
# deadlock; flow_pipeline idles every cycle and checks progress by liveness.
gap_merge_DEADLOCK := stuttering
flow_pipeline_DEADLOCK := stuck

.PHONY: model model-tool

model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout is not installed (coreutils)" >&2; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tool
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

define run_model
	@echo "model: $(1)"
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -E 'No error found|error\(s\) found|states, .* rules fired' $(MODEL_BUILD)/$(1).log | tail -2; \
	if [ $$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "model: $(1) failed, see $(MODEL_BUILD)/$(1).log" >&2; exit 1; fi
endef

model: model-tool $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	$(call run_model,gap_merge)
	$(call run_model,flow_pipeline)

# Bad inputs for the joint start rule, each a copy of gap_merge that must end with an error:
#  - credit: the second context is taken without its credit
#  - candidate: the second pass is recorded as candidate 0, so candidate 1 gets no pass of its own
MODEL_SELFTEST := $(MODEL_BUILD)/selftest
MODEL_MUTANTS := credit candidate
model_mutant_credit := /rule "speculate jointly"/,/==>/{/ctx\[d\]\.credit & /s/ctx\[d\]\.credit & //}
model_mutant_candidate := /rule "speculate jointly"/,/end;/s/r\.cand := 1;/r.cand := 0;/

.PHONY: model-selftest $(MODEL_MUTANTS:%=model-mutant-%)

model-selftest: $(MODEL_MUTANTS:%=model-mutant-%)

$(MODEL_MUTANTS:%=model-mutant-%): model-mutant-%: model-tool
	@mkdir -p $(MODEL_SELFTEST)
	sed '$(model_mutant_$*)' $(MODEL_DIR)/gap_merge.m > $(MODEL_SELFTEST)/$*.m
	@[ "$$(diff $(MODEL_DIR)/gap_merge.m $(MODEL_SELFTEST)/$*.m | grep -c '^>')" = 1 ] \
	  || { echo "model: the $* change did not alter exactly one line" >&2; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(gap_merge_DEADLOCK) --output $(MODEL_SELFTEST)/$*.c $(MODEL_SELFTEST)/$*.m
	cc -O2 -mcx16 -o $(MODEL_SELFTEST)/$* $(MODEL_SELFTEST)/$*.c -lpthread
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_SELFTEST)/$* > $(MODEL_SELFTEST)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: the $* copy ran past $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi; \
	grep -q 'error(s) found' $(MODEL_SELFTEST)/$*.log \
	  || { echo "model: the $* copy of gap_merge found no error" >&2; exit 1; }; \
	echo "model: the $* copy of gap_merge failed as expected: $$(sed -n '/error trace for the error/{n;n;s/^[[:space:]]*//;p;q}' $(MODEL_SELFTEST)/$*.log)"
