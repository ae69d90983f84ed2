# =============================================================================
# route.mk  Detailed-routing settings of parowan_ec
# =============================================================================

# These settings are read by the detailed-route stage only, so that a change
# here leaves the stages before it as they are.

# Last search-and-repair iteration of the detailed router, its own default
DRT_END_ITERATION    = 64
