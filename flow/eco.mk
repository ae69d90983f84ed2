# =============================================================================
# eco.mk  Settings of the repair on the routed database
# =============================================================================

# These settings are read by the ECO stage only, so that a change here leaves
# the routed database as it is.

# Extraction rules of the kit: max RC at the slow corner, min RC at the fast
ECO_RULES_SS          = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ECO_RULES_FF          = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Margins of the repair on extracted parasitics: slew and capacitance in
# percent of the limit, hold in ns
ECO_SLEW_MARGIN       = 10
ECO_HOLD_MARGIN       = 0.10

# Last search-and-repair iteration of the detailed router in the ECO
ECO_DRT_END_ITERATION = 10
