# Only R0 allowed, so the mirrored columns fail
include flow/rsc_slice.mk
MACRO_ORIENTATIONS = R0
