# =============================================================================
# route.mk  Detailed-routing settings of parowan_ec
# =============================================================================

# These settings are read by the detailed-route stage only, so that a change
# here leaves the stages before it as they are.

# Last search-and-repair iteration of the detailed router. The router's own
# default is 64. The first full run takes the layout through to GDS and a
# verdict with what is left after this many.
DRT_END_ITERATION    = 8
