# chroma_lane routing and finishing settings

export MIN_CLK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.3

# Fill and the final stream
export USE_FILL = 0
