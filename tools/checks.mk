# Layout-tool sessions of the project checks, pinned at three threads so that runs repeat exactly

CHECK_PNR := $(PNR_EXE) -threads 3 -exit

# $(call check_pnr_script,SCRIPT,VARIABLES): a Tcl script of OpenROAD commands, as pnr_script
define check_pnr_script
	env $(2) $(CHECK_PNR) $(1)
endef

# Messages of a flat session that mean the netlists and SPEF files do not fit together: a pin, node or
# net of a SPEF file that the netlist lacks, and a net that is read but driven by nothing
CHECK_PNR_LOAD_FAULTS := ^\[WARNING STA-[0-9]+\] .*\.spef: |^\[WARNING STA-9702\] 
