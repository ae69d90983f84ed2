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

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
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
# Macro pins
# -----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*/macro/addr0*", "*/macro/addr1*", "*/macro/wmask0*"]
reason = "the SRAM view limits these inputs to a 0.04 ns transition, which no cell of the kit reaches at the slow corner; the SDC holds them to 0.5 ns, the view's default for its other inputs"
