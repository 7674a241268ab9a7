export DESIGN_NAME = rxe_scan
export PLATFORM = asap7

ifeq ($(FAST),1)
export MACRO_PLACE_HALO = 2 2
endif
export MAX_ROUTING_LAYER = M6
