export DESIGN_NAME = rxe_cluster
export PLATFORM = asap7

export MAX_ROUTING_LAYER = M7
export RXE_MATCH_STAGE = 12.0
