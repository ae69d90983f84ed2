.. ===========================================================================
.. verification.rst  Reference model, vectors, testbench and own checks
.. ===========================================================================

=========================================
Parowan-EC Echo Canceller: Verification
=========================================

1. Reference Model
==================

``model/ec_model.py`` is a bit-exact Python model of the specification's
function (sections 2.1 to 2.4). It does not model cycles. Its inputs are the
per-line sample streams, the configuration and coefficient changes by block
number, and the core resets, which divide a case into segments. The model
needs only the Python standard library. ``model/test_ec_model.py`` holds its
self-checks, among them a negative run with a wrong rounding constant that
must fail.

``model/gen_cases.py`` writes the vector sets in ``tests/cases/`` with fixed
seeds, so ``make vectors`` rewrites them byte for byte. The files are
generated and are committed with their generator.

2. Vector Files
===============

Each case is one text file with one record a line. Numbers are lowercase
hexadecimal without prefix, except those marked decimal. The records are
listed below.

==========  ===================================================  ==========================================
Record      Fields                                               Meaning
==========  ===================================================  ==========================================
``case``    name, lanes (decimal)                                first record
``segment`` index (decimal)                                      a segment starts after a core reset, with
                                                                 cleared stores and sample index 0
``blocks``  count (decimal)                                      line-blocks per line in the segment
``cfg``     line, block (decimal), enable, adapt, step (dec)     configuration from this block on
``coef``    line, block (decimal), tap, value (8 digits)         coefficient write effective at this block
``chk``     line, block (decimal), tap, value (8 digits)         expected read-back before this block
``tx``      line, n (decimal), sample (3 digits)                 transmit sample n
``rx``      line, n (decimal), sample (4 digits)                 receive sample n
``res``     line, n (decimal), residual (4 digits)               expected residual of receive sample n
==========  ===================================================  ==========================================

A ``cfg``, ``coef`` or ``chk`` record with block ``B > 0`` is applied with the
line paused. The testbench stops both streams of the line after sample
``16B - 1``, waits until line-block ``B - 1`` has started (its first residual
has left, or 2,500 cycles have passed for a disabled line), makes the ring
access and checks that ``LINE_STATUS`` reports block ``B``. Because the next
line-block cannot start while the line is paused, the block number is known
whatever the phase of the two clocks.

3. Testbench
============

``tests/tb/parowan_ec_tb.sv`` is a self-checking SystemVerilog testbench of
the whole block. It reads the vector sets and checks every output in every
cycle in which the specification defines it. The sign-off command builds it
with Verilator and runs it once for each entry below.

=====================================  ===================================================================
Run                                    Checks
=====================================  ===================================================================
``test=workload``                      Four lines at full rate with adaptation, 36 line-blocks each.
                                       Prints ``FIGURE sample_cycles``.
``test=latency``                       Aligned lines, transmit in step with receive. Prints
                                       ``FIGURE residual_latency_cycles``.
``test=latency_lead``                  As above, transmit 36 cycles ahead
``test=backpressure``, two seeds       Random valid gaps and ``res_ready``, then one residual per cycle
                                       with ``res_ready`` held high
``test=ring``                          Frame forwarding, every register, coefficient loads into the
                                       quarter under update, configuration changes with block numbers,
                                       a line disabled from the start
``test=commands``                      Coefficient reads that race a line-block start
``test=reset_core``                    ``rst_n`` alone in mid-traffic at the minimum length, between the
                                       two transfers of a sample pair, tap 255 written across the clear
``test=reset_ring``                    ``ring_rst_n`` in every ring cycle of a pending coefficient write
``test=reset_both``, two seeds         Both resets from a random state, then a case bit-identical
=====================================  ===================================================================

4. Own Checks
=============

The checks below cover what the sign-off command does not measure. Each was
seen to fail once on a bad input, as its record in ``runs/`` states.

=============================  ==================================================================
Make target                    Check
=============================  ==================================================================
``model-test``                 Model self-checks and the vector sets against the model
``xcheck``                     Four-state Icarus simulation: no control output unknown after
                               reset
``check-coef-path``            Coefficient address to accumulator input in at most 7 edges
``check-floorplan``            Placed design and flow settings against the floorplan and scan
                               targets
``check-withdrawn-sram``       No instance or view of the 32x512 macro in the build
``check-cells``                Synthesized cell count against the specification's estimate
=============================  ==================================================================

4.1 Four-state X check
----------------------

``scripts/xcheck/run.sh`` simulates the block under Icarus Verilog for 4,000
``clk`` cycles from an all-X start, with both resets low for 200 ns, ring
frames that load a coefficient and enable three lines, and full-rate stream
traffic with residual back-pressure. From the second edge after each reset
release, ``tx_ready``, ``rx_ready``, ``res_valid`` and ``scan_out[6:0]`` are
checked at every ``clk`` edge, ``ring_out_valid``, ``ring_out_start`` and
``scan_out[7]`` at every ``ring_clk`` edge, and ``res_line``, ``res_data`` and
``ring_out_data`` whenever their valid is high. Any X or Z, an output never
checked or a run without traffic fails. Icarus cannot elaborate some indexed
packed arrays of the RTL, so SystemVerilog sources are first flattened by Yosys
(read_slang), whose multiplexers propagate X as gates do. The check failed as
expected on a copy of ``ec_stream_in.sv`` with one reset assignment removed
(``tx_ready`` unknown from edge 294).

4.2 Coefficient path depth
--------------------------

``scripts/check_coef_path.py`` elaborates the RTL with Yosys into a flat JSON
netlist and counts the flip-flops on every value path from ``dout0`` of each
coefficient SRAM to the D input of each lane accumulator. Select, enable and
comparison inputs are not followed, and each ``addr0`` must be driven from
registers only. The product reaches the accumulator at edge one plus the
largest count, and the check fails above edge 7, on a loop in the path, on an
unknown cell type or when a name pattern matches nothing. It failed as
expected on a copy of the lane with one extra register (edge 8).

4.3 Scan shift
--------------

``scripts/scan_shift/run.sh NETLIST`` builds a scan netlist with Verilator and
zero-delay cell models written from the typical-corner Liberty file, and
shifts at 40 ns with ``test_mode``, ``scan_en`` and both resets high. After a
40,000-cycle flush, a single one followed by 64 random bits is shifted into
each chain on its own clock (``clk`` for chains 0 to 6, ``ring_clk`` for chain
7). The cycle at which the one appears gives the chain length, and the
following bits must match. A chain whose one does not appear within 20,000
cycles is shifted again on both clocks, and fails as mixing clocks if it then
shifts, or as broken or too long if it does not. It failed as expected on a
test netlist with one link cut and on one with a flop moved to the other
clock. It does not check that no chain ends on the first stage of a
synchronizer.

4.4 Cell count
--------------

``scripts/check_cells.py`` counts the cell instances of the synthesized netlist,
buffers and tie cells aside, and fails above 1.5 times the specification's
estimate of 39,000. It failed as expected on a netlist written twice over
(76,404 cells).

4.5 Floorplan and withdrawn macro
---------------------------------

``scripts/check_floorplan.py`` reads the placed database and the flow's
settings and checks starting utilization, aspect, macro rows, order,
orientation, channels, gap, edge offsets and halos, band density, the
distance of each SRAM read register from its data pin, pin sides, the ring
pins in the gap, signal and supply layers and the scan chains. It failed on
the placed block of run 04 on two items, which stay listed as open.
``scripts/check_no_withdrawn_sram.sh`` searches the synthesized netlist, the
run-time view list and every database for the 32x512 macro. It failed as
expected on a view list with the 32x512 LEF added.

5. Known Weaknesses
===================

The last mutant run on commit 069c4cc caught 27 of 30 mutants over all
modules and 20 of 20 in control logic, which meets the bars. Three mutants
survive and have no better test yet.

=============================================  ==============================================================
Survivor                                       Status
=============================================  ==============================================================
Bit 31 of correlator lane 2's gradient sum     Survived the 36-block workload, which was lengthened for it.
inverted (``ec_correlator.sv``)                Not yet explained.
Receive buffer write position bit 0 stuck at   Not yet explained. A directed run that checks every sample
1 in one compare (``ec_rx_buffer.sv``)         position of line 3 is the likely test.
Reset of the bridge's core-state synchronizer  The flops flush within the minimum reset length, so a bench
removed (``ec_sync.sv``)                       that keeps to that length cannot see it.
=============================================  ==============================================================

The scan shift check has run only on a test netlist, not on the placed
block's netlist. The X check runs on the RTL, not on a netlist.

