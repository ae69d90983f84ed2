# =============================================================================
# parowan_ec.toml  Sign-off configuration of the block
# =============================================================================

include = "signoff/parowan_ec.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/parowan_ec/synth/parowan_ec.v"
odb   = "build/parowan_ec/final/parowan_ec.odb"
gds   = "build/parowan_ec/final/parowan_ec.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

# The layout is made with the run-time copy of the LEF that gives each input
# an antenna gate area, which the kit's LEF lacks.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/views/patched/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["ring_bridge.request", "ring_bridge.core_ack", "ring_bridge.core_free"]
reason = "the ring bridge's request and the core's acknowledge and idle levels form a four-phase handshake, and each level passes a two-flop synchronizer into the other clock. Acknowledge and idle change together only on the way back to idle, so a skew of one cycle between them only delays the next grant"

[[crossing]]
scheme = "qualified"
from   = ["ring_bridge.core_cmd_kind", "ring_bridge.core_cmd_line", "ring_bridge.core_cmd_tap", "ring_bridge.core_cmd_data"]
reason = "the command is loaded one ring_clk cycle before the request rises and is held until the acknowledge has come back, and the core reads it only while core_cmd_valid, which follows the synchronized request, is high"

[[crossing]]
scheme = "qualified"
from   = ["ring_bridge.result_block", "ring_bridge.result_read_data"]
reason = "the results are written when the core finishes a command and are held while the acknowledge is high, and the ring side takes them only when the synchronized acknowledge meets its own open request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["core_reset_sync.meta", "core_reset_sync.stage"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through two clk flops, and test_mode held low selects the synchronized reset for every core flop"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["ring_reset_sync.meta", "ring_reset_sync.stage"]
modes  = ["func"]
reason = "the ring reset is asserted asynchronously and released through two ring_clk flops, and test_mode held low selects the synchronized reset for every ring flop"

[[crossing]]
scheme = "reset"
from   = ["core_reset_sync.stage"]
to     = ["ring_bridge.core_state_sync.meta", "ring_bridge.core_state_sync.q"]
modes  = ["func"]
reason = "the synchronized core reset clears a two-flop chain on ring_clk whose input is tied high, so the ring side sees a core reset at once and its release two ring_clk edges later"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode high bypasses both reset synchronizers, so each reset port drives the flop resets of its own domain directly, and the tester holds both resets inactive while the chains shift"

# -----------------------------------------------------------------------------
# Macro pins
# -----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*/macro/addr0*", "*/macro/addr1*", "*/macro/wmask0*"]
reason = "the SRAM view limits these inputs to a 0.04 ns transition, which no cell of the kit reaches at the slow corner; the SDC holds them to 0.5 ns, the view's default for its other inputs"
