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

# The layout is made with the run-time copies of the views: the LEF gives
# each input an antenna gate area, which the kit's LEF lacks, and the Liberty
# holds the address and mask inputs to 0.5 ns instead of 0.04 ns.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/views/patched/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib   = "build/flow/views/patched/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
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
# Faults
# -----------------------------------------------------------------------------

# Each own check on a bad input. The faults on built files call the check's
# script rather than its make target, because the flow stamps of a copy name
# other paths and make would run the flow again there.

[[fault]]
name    = "xcheck_tx_count_reset"
patch   = "faults/xcheck_tx_count_reset.patch"
command = "make xcheck"
says    = "FAIL xcheck: tx_ready unknown"

[[fault]]
name    = "xcheck_netlist_open_d"
build   = "python3 faults/open_ring_valid_d.py"
command = "scripts/xcheck/run.sh build/parowan_ec/views/parowan_ec.v"
says    = "FAIL xcheck: ring_out_valid unknown"
needs   = ["build/parowan_ec/views/parowan_ec.v"]

[[fault]]
name    = "coef_path_extra_stage"
patch   = "faults/coef_path_extra_stage.patch"
command = "make check-coef-path"
says    = "FAIL coef_path: worst edge 8, limit 7"

[[fault]]
name    = "cells_netlist_twice"
build   = "cat build/parowan_ec/synth/parowan_ec.v build/parowan_ec/synth/parowan_ec.v > build/twice.v && mv build/twice.v build/parowan_ec/synth/parowan_ec.v"
command = "python3 scripts/check_cells.py build/parowan_ec/synth/parowan_ec.v"
says    = "logic cells exceed 58500"
needs   = ["build/parowan_ec/synth/parowan_ec.v"]

[[fault]]
name    = "floorplan_pin_east"
build   = "openroad -no_splash -no_init -exit faults/pin_on_east_edge.tcl"
command = "openroad -python -no_splash -exit scripts/check_floorplan.py build/parowan_ec/pnr/3_4_detail_place.odb flow/settings.mk"
says    = "tx_valid on east, wanted west"
needs   = ["build/parowan_ec/pnr/3_4_detail_place.odb", "build/parowan_ec/pnr/2_1_floorplan.odb"]

[[fault]]
name    = "withdrawn_sram_view"
build   = "(cat build/flow/views/views.list && echo $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef) > build/views.list && mv build/views.list build/flow/views/views.list"
command = "scripts/check_no_withdrawn_sram.sh build/parowan_ec/synth/parowan_ec.v build/flow/views/views.list"
says    = "views.list names sky130_sram_2kbyte_1rw1r_32x512_8"
needs   = ["build/parowan_ec/synth/parowan_ec.v"]

[[fault]]
name    = "scan_chain_cut"
build   = "openroad -no_splash -no_init -exit faults/cut_scan_link.tcl"
command = "scripts/scan_shift/run.sh build/parowan_ec/final/parowan_ec.odb"
says    = "FAIL scan_shift: chain 3"
needs   = ["build/parowan_ec/final/parowan_ec.odb"]

[[fault]]
name    = "sram_edge_met4"
build   = "klayout -b -r faults/sram_edge_met4.py -rd gds=build/parowan_ec/final/parowan_ec.gds"
command = "scripts/check_sram_drc.sh build/parowan_ec/final/parowan_ec.gds build/sram_drc"
says    = "FAIL, 1 markers inside the windows"
needs   = ["build/parowan_ec/final/parowan_ec.gds"]

# One mode and corner of the clock report, as views.mk runs it. The faults
# run at ff, the one corner at which the clean tree meets the clock-path
# limit at every pin (signoff/pending).
[[fault]]
name    = "clock_leaf_weak"
build   = "openroad -no_splash -no_init -exit faults/weak_clock_leaf.tcl"
command = '''
env CLOCKS_ODB=build/parowan_ec/pnr/6_final.odb CLOCKS_MODE=func CLOCKS_CORNER=ff \
    CLOCKS_SDC=constraints/func.sdc CLOCKS_SPEF=build/parowan_ec/views/parowan_ec_ff.spef \
    CLOCKS_LIBERTY="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib build/flow/views/patched/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
    CLOCKS_REPORT=build/clocks_func_ff.rpt FLOW_HOME=/opt/orfs/flow \
    openroad -no_splash -no_init -threads 4 -exit scripts/report_clocks.tcl
'''
says    = "FAIL clock_slew/clk/func/ff"
needs   = ["build/parowan_ec/pnr/6_final.odb", "build/parowan_ec/views/parowan_ec_ff.spef"]

# The clk port buffer at size 1 leaves every register clock pin within its
# limits, so only the clock network item catches it.
[[fault]]
name    = "clock_port_buffer_weak"
build   = "openroad -no_splash -no_init -exit faults/weak_clock_port_buffer.tcl"
command = '''
env CLOCKS_ODB=build/parowan_ec/pnr/6_final.odb CLOCKS_MODE=func CLOCKS_CORNER=ff \
    CLOCKS_SDC=constraints/func.sdc CLOCKS_SPEF=build/parowan_ec/views/parowan_ec_ff.spef \
    CLOCKS_LIBERTY="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib build/flow/views/patched/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
    CLOCKS_REPORT=build/clocks_func_ff.rpt FLOW_HOME=/opt/orfs/flow \
    openroad -no_splash -no_init -threads 4 -exit scripts/report_clocks.tcl
'''
says    = "FAIL clock_tree_slew/clk/func/ff"
needs   = ["build/parowan_ec/pnr/6_final.odb", "build/parowan_ec/views/parowan_ec_ff.spef"]
