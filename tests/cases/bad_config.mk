# Flow settings with the signal layers reaching into the supply-only M8 and M9,
export MAX_ROUTING_LAYER = M9
# and an outline other than the placed one
export DIE_AREA = 0 0 213.462 135.540
export CORE_AREA = 2.160 2.160 211.302 133.380
