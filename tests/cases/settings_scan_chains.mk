# Chains expected stitched
include flow/rsc_slice.mk
SCAN_STITCHED = yes
