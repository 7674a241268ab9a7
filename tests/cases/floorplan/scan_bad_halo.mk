export DESIGN_NAME = rxe_scan
export PLATFORM = asap7

export MACRO_PLACE_HALO = 5 5
export MAX_ROUTING_LAYER = M6
