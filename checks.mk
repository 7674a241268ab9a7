# Project checks of the targets that sign-off does not measure: make targets
# Each checks/*.mk adds step names to TARGET_CHECKS and TARGET_SELFTESTS and defines ci-STEP for each,
# which scripts/run_steps.sh makes.

TARGET_CHECKS :=
TARGET_SELFTESTS :=
include $(sort $(wildcard checks/*.mk))

.PHONY: targets targets-selftest

# A failed check does not stop the others; the last line counts them.
targets:
	@bash scripts/run_steps.sh $(B)/targets "$(TARGET_CHECKS)"

targets-selftest:
	@bash scripts/run_steps.sh $(B)/targets-selftest "$(TARGET_SELFTESTS)"
