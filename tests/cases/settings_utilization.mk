# A utilization limit below the floorplan's
include flow/rsc_slice.mk
UTILIZATION_LIMIT = 20
