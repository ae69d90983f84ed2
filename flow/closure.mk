# =============================================================================
# closure.mk  Clock tree, routing and closure settings of parowan_ec
# =============================================================================

# These settings are read by the stages from the clock tree on, so that a
# change here leaves synthesis and placement as they are.

# =============================================================================
# Clock tree
# =============================================================================

CTS_BUFFERS          = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CTS_ROOT_BUFFER      = sky130_fd_sc_hd__clkbuf_16
CTS_LEAF_BUFFER      = sky130_fd_sc_hd__clkbuf_16
CTS_CLUSTER_SIZE     = 20
CTS_CLUSTER_DIAMETER = 50
CTS_MAX_WIRE         = 400

# Slew down to which the clock-tree stage splits the tree's nets, in ns at
# ss on the placement estimate, and the factor on the clock layer's
# resistance and capacitance per micron in that estimate. The factor
# stands for routes two times the estimated length; the target stands
# under the SDC's 0.30 ns clock-path limit.
CTS_SLEW_TARGET      = 0.28
CTS_SLEW_DETOUR      = 2.0

# Repair margins after the tree, in ns. Hold at the fast corner lost up to
# 0.09 ns from the global route's estimate to extraction (runs 15 and 16).
SETUP_MARGIN         = 0.05
HOLD_MARGIN          = 0.12

# =============================================================================
# Global routing
# =============================================================================

# Share of each layer's tracks kept from the global router. The channel
# mouths bind on vertical tracks, so met2 keeps less back than met1, and met4,
# the least used layer, keeps none.
GRT_ADJUSTMENTS      = met1 0.45 met2 0.20 met3 0.05 met4 0.00
GRT_SLEW_MARGIN      = 20
ANTENNA_MARGIN       = 30
FILL_CELLS           = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# =============================================================================
# Detailed routing
# =============================================================================

ANTENNA_ROUNDS       = 1

# =============================================================================
# Repair on the routed database
# =============================================================================

# Margins of the ECO stage on extracted parasitics: slew and capacitance in
# percent of the limit, setup and hold in ns
ECO_SLEW_MARGIN      = 5
ECO_SETUP_MARGIN     = 0.05
ECO_HOLD_MARGIN      = 0.05

# Antenna rounds of the ECO stage on the routed wires. A pin up to
# ECO_DIODE_RATIO (side-area ratio) gets a diode, which lifts the kit's limit
# from 400 to about 2,770; a pin over it gets ECO_ANTENNA_BUFFER beside it.
# On run 20's database two SRAM address pins with diodes at 1,941 and 2,334
# came back at 3,481 and 4,340 once their nets were routed again, so the bar
# stands well under the limit with one diode. Each round after the first
# mends the nets that the one before routed again, and one round may route
# the nets at the router's markers again instead (eco.tcl says when).
ECO_ROUTE_ROUNDS     = 6
ECO_DIODE_RATIO      = 1200
ECO_ANTENNA_BUFFER   = sky130_fd_sc_hd__buf_8

# Repeaters of the ECO stage on nets over their slew limit whose route runs
# long (eco.tcl): one each ECO_REPEATER_LENGTH um of route at most. A buf_16
# behind 2,171 um of met1 and met2 (gen_memory[1].coef_port/net5018 in run
# 22) read 1.63 ns at ss on the kit's maximum rules, where the limit is
# 1.25 ns; slew grows about with the square of the length, so 1,000 um
# steps leave that route near 0.35 ns a step.
ECO_REPEATER_LENGTH  = 1000
ECO_REPEATER_BUFFER  = sky130_fd_sc_hd__buf_8

# Repair rounds of the ECO stage after the first pass (eco_round.tcl): the
# nets that a pass routes again can come back on detours, over a limit.
ECO_REPAIR_ROUNDS    = 2
