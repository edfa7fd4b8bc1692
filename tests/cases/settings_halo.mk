# A keep-out wider than the rows were cut
include flow/rsc_slice.mk
MACRO_HALO = 6
