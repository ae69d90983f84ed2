# =============================================================================
# route.mk  Detailed-routing settings of parowan_ec
# =============================================================================

# These settings are read by the detailed-route stage only, so that a change
# here leaves the stages before it as they are.

# Last search-and-repair iteration of the detailed router. Its own default
# is 64, but on this block it stalls at about 120 met4 spacing markers at
# the SRAMs' data edges from the eighth iteration on (run 19's first
# detailed route: 127, 123, 123, 122 after iterations 7 to 10), while each
# iteration takes longer, so the route ends after ten.
DRT_END_ITERATION    = 10
