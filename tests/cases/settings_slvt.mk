# No SLVT cell allowed
include flow/rsc_slice.mk
SLVT_LIMIT = 0
