# The top's global placement options in the placer's own terms

# The placer's own seed, 1 by default, for a second layout of the top from
# placement.
TOP_SEED ?= 1
TOP_PLACE_OPTIONS ?= -random_seed $(TOP_SEED)
