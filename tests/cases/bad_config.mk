# Flow settings with the signal layers reaching into the supply-only M8 and M9
export MAX_ROUTING_LAYER = M9
