# rxe_scan after placement
$(eval $(call layout_stages,rxe_scan,$(SCAN),$(SCAN)/synth/rxe_scan.v,$(CELL_LEFS) $(SCAN_MACRO_LEFS),scan))
