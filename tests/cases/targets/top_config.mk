# Top flow settings for the target checks
export DESIGN_NAME = lfu_top
export PLATFORM = asap7
export MACRO_PLACE_HALO = 1 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
