# Netlist simulation with poppy: four states from X, the kit's cell models, no specify blocks

NETSIM_THREADS ?= 3
NETSIM_SEED ?= 1

# $(call netsim_run,FILE_LIST,TOP,DEFINES,INCLUDE_DIR,PLUSARGS,LOG)
# Exits non-zero on a compile error, $error or $fatal.
netsim_run = poppy sim -f $(1) --top $(2) $(addprefix -D,$(3)) $(addprefix -I ,$(4)) -nospecify \
  --timescale 1ns/1ps --threads $(NETSIM_THREADS) --seed $(NETSIM_SEED) $(5) > $(6) 2>&1

# $(call netsim_bench_run,FILE_LIST,TOP,DESIGN,PLUSARGS,LOG): a testbench run with the design (the netlists,
# or the RTL of their reference) in two states from a random start, on one thread
netsim_bench_run = poppy sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --threads 1 --seed $(NETSIM_SEED) \
  --two-state=random:$(NETSIM_SEED) --two-state-module $(3) $(4) > $(5) 2>&1
