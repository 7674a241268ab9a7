# Layout-tool sessions of the project checks, pinned at three threads so that runs repeat exactly

CHECK_PNR := $(PNR_EXE) -threads 3 -exit

# $(call check_pnr_script,SCRIPT,VARIABLES): a Tcl script of OpenROAD commands, as pnr_script
define check_pnr_script
	env $(2) $(CHECK_PNR) $(1)
endef
