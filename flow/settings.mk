# =============================================================================
# settings.mk  Floorplan, placement and scan settings of parowan_ec
# =============================================================================

# =============================================================================
# Outline
# =============================================================================

# The north and south margins are strips of rows beyond the macro rows, for
# the ties of the macros' unused inputs and their antenna diodes.
CORE_UTILIZATION    = 48
CORE_ASPECT         = 1.4
DIE_MARGIN_X        = 10.12
DIE_MARGIN_Y        = 10.88

# Global-routing tile of sky130hd, 15 met2 pitches
GCELL               = 6.9

# =============================================================================
# Macros
# =============================================================================

MACRO_NORTH         = coef
MACRO_SOUTH         = hist
MACRO_CHANNEL       = 138
MACRO_GAP           = 12
MACRO_HALO          = 5.0
MACRO_EDGE_COVER    = 0.8

# =============================================================================
# Pins
# =============================================================================

PINS_WEST           = clk rst_n tx_* rx_* test_mode scan_en scan_in*
PINS_EAST           = res_* scan_out*
PINS_NORTH          = ring_*
# The north pins stand over the span between the macros of these two lines
PINS_NORTH_SPAN     = 2 3

# =============================================================================
# Rows, taps and grid
# =============================================================================

TAP_DISTANCE        = 14
ROW_MIN_WIDTH       = 14
SIGNAL_LAYERS       = met1 met4
SUPPLY_LAYER        = met5
# met5 straps: spans, laid between the macro bars of each span, or pitch,
# one pitch and phase from the die's south edge (specification, power grid),
# with the strap centres of the first pitch in pairs
STRAP_GRID          = spans
STRAP_PITCH         = 27.245
STRAP_CENTRES       = VPWR 4.015 VGND 7.415 VGND 13.26 VPWR 16.66 VPWR 22.015 VGND 25.415

# =============================================================================
# Placement
# =============================================================================

PLACE_DENSITY       = 0.62
BAND_DENSITY_SPREAD = 10

# =============================================================================
# Scan
# =============================================================================

SCAN_CHAINS         = 8
SCAN_RING_CHAIN     = 7
SCAN_SYNC_FIRST     = *meta*
