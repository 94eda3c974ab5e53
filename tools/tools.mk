# Tool bindings: the rest of the build names only these variables

# Simulator: four-state, event driven
SIMULATE        = poppy sim
SIMULATE_FLAGS  = --threads 4
SIMULATE_SEED   = --seed
SIMULATE_LIST   = -f
SIMULATE_TOP    = --top

include tools/layout.mk
include tools/synthesis.mk
