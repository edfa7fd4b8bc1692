# Signals limited to M5
include flow/rsc_slice.mk
MAX_ROUTING_LAYER = M5
