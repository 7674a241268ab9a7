export DESIGN_NAME = rxe_scan
export PLATFORM = asap7

export MACRO_PLACE_HALO = 2 2
export MAX_ROUTING_LAYER = M6
