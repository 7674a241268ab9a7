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
