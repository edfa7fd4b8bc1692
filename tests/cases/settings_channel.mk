# A pin channel wider than the one left at the core edge
include flow/rsc_slice.mk
PIN_CHANNEL = 60
