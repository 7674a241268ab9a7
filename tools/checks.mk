# Layout-tool sessions of the project checks, pinned at three threads so that runs repeat exactly

CHECK_PNR := $(PNR_EXE) -threads 3 -exit

# $(call check_pnr_script,SCRIPT,VARIABLES): a Tcl script of OpenROAD commands, as pnr_script
define check_pnr_script
	env $(2) $(CHECK_PNR) $(1)
endef

# Warnings of a flat session on a pin, node or net of a SPEF file that the netlist lacks
CHECK_PNR_SPEF_FAULTS := ^\[WARNING STA-[0-9]+\] .*\.spef: 

# $(call check_pnr_undriven,LOG): "COUNT FIRST" of the nets that are read and driven by nothing, or nothing
check_pnr_undriven = sed -nE 's/^\[WARNING STA-9702\] Nothing drives ([0-9]+) net\(s\) that are read, first (.*)\.$$/\1 \2/p' $(1)
