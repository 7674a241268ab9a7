# Simulator runs for switching activity, with poppy: one thread and seed 1 a run

ACTIVITY_SEED ?= 1

# $(call activity_rtl_run,FILE_LIST,TOP,PLUSARGS,LOG): the RTL in four states
activity_rtl_run = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 1 --seed $(ACTIVITY_SEED) \
  $(3) > $(4) 2>&1

# $(call activity_netlist_run,FILE_LIST,TOP,DESIGN,PLUSARGS,LOG): the netlists without specify blocks,
# with the design in two states from a random start. From X, the placed top kept ahb_hreadyout
# unknown through test=partial, so the bench's first AHB write never ended.
activity_netlist_run = poppy sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --threads 1 \
  --seed $(ACTIVITY_SEED) --two-state=random:$(ACTIVITY_SEED) --two-state-module $(3) $(4) > $(5) 2>&1
