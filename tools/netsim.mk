# Netlist simulation with poppy: four states from X, the kit's cell models, no specify blocks

NETSIM_THREADS ?= 3
NETSIM_SEED ?= 1

# $(call netsim_run,FILE_LIST,TOP,DEFINES,INCLUDE_DIR,PLUSARGS,LOG)
# Exits non-zero on a compile error, $error or $fatal.
netsim_run = poppy sim -f $(1) --top $(2) $(addprefix -D,$(3)) $(addprefix -I ,$(4)) -nospecify \
  --timescale 1ns/1ps --threads $(NETSIM_THREADS) --seed $(NETSIM_SEED) $(5) > $(6) 2>&1
