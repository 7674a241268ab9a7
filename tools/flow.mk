# Synthesis with gatesyn and layout with laypnr through the ORFS makefile

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
THREADS ?= 8

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
PNR := $(PNR_EXE) -threads $(THREADS) -exit

# SS Liberty for synthesis, LVT first
VTS := L R SL
SS_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef

# Flops without a scan twin, latches, and the platform's own bars.
# The layout keeps SDF* free so that it may size the scan flops.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
SYNTH_DONT_USE := $(LAYOUT_DONT_USE) SDF*

# Synthesis effort of each level (medium where none is given)
SYNTH_EFFORT_rxe_cluster := max

# $(call synthesize,TOP,OUT_DIR,SOURCES,SDC,MACRO_LIBS,MACRO_LEFS,BLACKBOXES)
define synthesize
	@mkdir -p $(2)
	@SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(2)) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT_$(1)) \
	SYNTH_LIBS="$(SS_LIBS) $(5)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(6)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_INCLUDE=$(abspath rtl) SYNTH_SDC=$(abspath $(4)) \
	SYNTH_SOURCES="$(abspath $(3))" SYNTH_BLACKBOXES="$(7)" \
	$(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042\|SDC-0" $(2)/synth.log || true
endef

# Timing repair: a period percent is worth 20% of area here, and ends within reach close even
# where the worst one cannot
PNR_SETTINGS := PNR_AREA_PER_PERIOD=20 PNR_CLOSE_REACHABLE=1

# $(call orfs,LEVEL,NETLIST,TARGETS): one ORFS run of a level in build/LEVEL/orfs
define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(B)/$(1)/orfs) FLOW_VARIANT=base \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(PNR_SETTINGS) \
	  RXE_ROOT=$(CURDIR) RXE_BUILD=$(abspath $(B)/$(1)) RXE_NETLIST=$(abspath $(2)) \
	  $(3)
endef

# $(call pnr_script,SCRIPT,VARIABLES): a Tcl script of OpenROAD commands in the layout tool
define pnr_script
	env $(2) $(PNR) $(1)
endef
