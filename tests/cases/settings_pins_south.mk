# Ports expected on the south edge
include flow/rsc_slice.mk
PIN_SIDES = *:S
