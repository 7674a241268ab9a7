# Testbench runs: all of them in Verilator (make sim), one in Poppy (make sim-poppy TEST=name)

FLOW_HOME ?= /opt/orfs/flow
SIM_DIR ?= build/verif
SIM_TESTS ?= inorder full_load idle partial gaps review tables mbist resets egress dense ordering
SIM_PERIOD ?= 0.8889
SIM_SEED ?= 1
TEST ?= inorder

SIM_RTL ?= rtl/rxe_pkg.sv $(filter-out rtl/rxe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH := tb/rxe_tb.sv tb/models/ICGx2_ASAP7_75t_R.sv
SIM_RAMS := fakeram_256x64 fakeram_256x128 fakeram7_2048x39 fakeram7_256x256
SIM_RAM_FILES := $(SIM_RAMS:%=$(SIM_DIR)/fakeram/%.v)
SIM_FILES = $(SIM_RTL) $(SIM_RAM_FILES) $(SIM_BENCH)
SIM_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module rxe_tb

SIM_COMPILE ?= verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps

.PHONY: sim sim-poppy

# $(call sim_build,TOP,DIR,FILES): the simulator binary $(call sim_binary,TOP,DIR) of FILES with top TOP
sim_binary = $(2)/obj/V$(1)
define sim_build
	@mkdir -p $(2)
	$(SIM_COMPILE) --top-module $(1) -Mdir $(2)/obj $(3) > $(2)/verilate.log 2>&1 \
	  || { grep -m 20 Error $(2)/verilate.log; exit 1; }
endef

# The kit's models OR each write into the old word; the copies store the written word
$(SIM_DIR)/fakeram/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@.new
	grep -q 'mem\[addr_in\] <= wd_in;' $@.new
	mv $@.new $@

$(SIM_DIR)/obj/Vrxe_tb: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	$(SIM_VERILATOR) -Mdir $(SIM_DIR)/obj $(SIM_FILES) > $(SIM_DIR)/verilate.log 2>&1 \
	  || { grep -m 20 Error $(SIM_DIR)/verilate.log; exit 1; }

# Each run's verdict is the last BENCH line of its log
sim: $(SIM_DIR)/obj/Vrxe_tb
	@passed=0; failed=0; \
	for test in $(SIM_TESTS); do \
	  log=$(SIM_DIR)/$$test.log; \
	  start=$$(date +%s%N); \
	  $(SIM_DIR)/obj/Vrxe_tb +test=$$test +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep '^BENCH' $$log | tail -n 1); \
	  printf '%-10s %-24s %6d ms  %s\n' $$test "$${verdict:-no verdict}" \
	    $$(( ($$(date +%s%N) - start) / 1000000 )) "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  if [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

sim-poppy: $(SIM_RAM_FILES)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/poppy.f
	poppy sim -f $(SIM_DIR)/poppy.f --top rxe_tb --timescale 1ns/1ps --seed $(SIM_SEED) \
	  +test=$(TEST) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) | tee $(SIM_DIR)/$(TEST).poppy.log
	@[ "$$(grep '^BENCH' $(SIM_DIR)/$(TEST).poppy.log | tail -n 1)" = "BENCH PASS" ]
