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

===========  ===================================================  ==========================================
Record       Fields                                               Meaning
===========  ===================================================  ==========================================
``case``     name, lanes (decimal)                                first record
``segment``  index (decimal)                                      a segment starts after a core reset, with
                                                                  cleared stores and sample index 0
``blocks``   count (decimal)                                      line-blocks per line in the segment
``cfg``      line, block (decimal), enable, adapt, step (dec)     configuration from this block on
``coef``     line, block (decimal), tap, value (8 digits)         coefficient write effective at this block
``chk``      line, block (decimal), tap, value (8 digits)         expected read-back before this block
``tx``       line, n (decimal), sample (3 digits)                 transmit sample n
``rx``       line, n (decimal), sample (4 digits)                 receive sample n
``res``      line, n (decimal), residual (4 digits)               expected residual of receive sample n
===========  ===================================================  ==========================================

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
``test=pairing``                       Sources on the lead and lag limits of the interface (section 3.1)
=====================================  ===================================================================

3.1 Stream pairing limits
-------------------------

The pairing run drives all four lines at exactly the full rate. Its
transmit source offers the lines that have a sample available in
round-robin order and holds each word until it is transferred. Its receive
source takes the lines in the fixed order 0 to 3 and waits for each pair's
transmit sample. Line 0 leads by 192 samples, and one other line lags by 16
samples with a transmit source that waits for those receive transfers. The
run has six parts, each from both resets: all lines adapting (with the lead
from the clear, and from line-block 3 with a lag), all lines disabled, and
two mixes of enabled and disabled lines. It checks exact residuals, 72
cycles per sample period in the steady part, a hold-off of at most 72 cycles
for each transmit word and 1,040 for each receive word, and stops with the
counts of every line when no word moves for 20,000 cycles.

With ``+lead=300`` the run fails as below. This is the case that stopped both
streams under the interface of release 1.1, which set no lead limit. Line
0's transmit sample 261 is held off for its history, the lines' words queue
behind it, and the receive source waits for one of them.

.. code-block:: text

   BENCH FAIL pairing lead 300: cycle 816, ...: transmit sample 261 of line 0 held off over 72 cycles
   BENCH FAIL pairing lead 300: cycle 20761, ...: no transmit or receive word moved for 20000 cycles
   (tx_valid 1 line 0, rx_valid 0 line 1), line 0 tx 261/428 rx 5/128, line 1 tx 4/128 rx 4/128, ...

A sweep of the same run outside the rules gives the margins. Leads up to 230
samples meet no hold-off. From 235 to 244 the transmit hold-off is met but
the streams keep moving, and from 245 both stop for good. A lag of 17
samples passes with a receive word held for 918 cycles, and lags of 24 and
more stop both streams, because a line's receive buffer holds two
line-blocks.

Within the rules no pair of sources can stop the streams. A transmit word
within the lead never meets the history hold-off (specification, section
4.1), so it waits only for a free cycle of its history store. A receive word
waits only while its line's buffer holds two line-blocks. The older of them
has its newest transmit sample in the store, because its receive sample
``16b + 31`` was offered only after transmit sample ``16b + 15`` had been
transferred, so it is ready and the scheduler starts it in bounded time.

4. Own Checks
=============

The checks below cover what the sign-off command does not measure. Each of
them except the model's self-checks is planted with a bad input in the
sign-off configuration, so that every sign-off run sees it fail again (4.7).

=============================  ==================================================================
Make target                    Check
=============================  ==================================================================
``model-test``                 Model self-checks and the vector sets against the model
``xcheck``                     Four-state Icarus simulation of the RTL: no control output
                               unknown after reset
``xcheck-netlist``             The same simulation of the views' netlist
``check-coef-path``            Coefficient address to accumulator input in at most 7 edges
``check-floorplan``            Placed design and flow settings against the floorplan and scan
                               targets
``check-withdrawn-sram``       No instance or view of the 32x512 macro in the build
``check-cells``                Synthesized cell count against the specification's estimate
``check-scan-shift``           Scan chains of the final database, traced and shifted
``check-sram-drc``             The kit's back-end DRC rules along each SRAM pin edge, on the
                               layout with the SRAMs' own GDS
``report-clocks``              Clock latency at the port registers, clock-pin slew, and slew at
                               every pin of each clock's network (section 4.11), both modes,
                               three corners
=============================  ==================================================================

4.1 Four-state X check
----------------------

``scripts/xcheck/run.sh`` simulates the block under Icarus Verilog for 4,000
``clk`` cycles from an all-X start. Both resets are low for the first 200 ns.
Ring frames then load a coefficient and enable three lines, and full-rate
stream traffic runs with residual back-pressure. ``ring_rst_n`` alone is held
low for 200 ns after ``clk`` edge 800, after which the lines are configured
again, and ``rst_n`` alone for 200 ns after ``clk`` edge 1,400, after which
both streams restart at line 0. From the first edge after the first release
to the end of the run, the edges within both later resets included,
``tx_ready``, ``rx_ready``, ``res_valid`` and ``scan_out[6:0]`` are checked at
every ``clk`` edge, ``ring_out_valid``, ``ring_out_start`` and ``scan_out[7]``
at every ``ring_clk`` edge, and ``res_line``, ``res_data`` and
``ring_out_data`` whenever their valid is high. Any X or Z fails, as do an
output never checked, a run that ends before both lone resets, a
``tx_ready`` that does not rise after each core reset and a run without
traffic.

Without arguments the check runs on the RTL files that the design description
lists. Icarus cannot elaborate some indexed packed arrays of the RTL, so the
sources are first flattened by Yosys (read_slang), whose multiplexers
propagate X as gates do. Given one gate netlist or a database, the same bench
runs on gates, with the kit's Verilog models of the cells at unit delay and
the SRAM model of ``tests/models``. A database is first written out by the
scan shift check's netlist script (4.3). ``make xcheck-netlist`` runs on the
views' netlist, and the sign-off suite runs it after the views. On a netlist
``scan_out`` is not checked, because each bit is driven there by the last flop
of a scan chain, a data flop without reset. In the RTL the port is tied low.

The runs are given in the following table. Each run transferred 2,020 transmit
and 457 receive samples and 176 residuals, and sent 60 ring words.

=====================================  ===========  ==========  ======
Input                                  Cells        Simulation  Result
=====================================  ===========  ==========  ======
RTL, 17 files                          word level   3 s         pass
Views' netlist of run 18               50,427       54 to 72 s  pass
Final database of run 18               52,063       54 s        pass
=====================================  ===========  ==========  ======

The database's netlist holds the antenna diodes, which the views' netlist
leaves out.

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

``scripts/scan_shift/run.sh NETLIST`` checks the scan chains of a flat gate
netlist, first by tracing them and then by shifting them in simulation. Given
a database (``.odb``) in place of a netlist, it writes the netlist first with
``scripts/scan_shift/netlist.sh ODB NETLIST``, which runs OpenROAD's
``write_verilog`` and leaves out the cells without signal pins (taps, fill and
decap). A second argument names the work folder, which is
``build/checks/scan_shift`` by default.

The trace follows each chain from ``scan_in[i]`` through buffers, inverters and
the flops' SCD and Q pins to ``scan_out[i]``, and traces each flop's clock pin
through the clock tree and clock gates to a port. It fails on a chain that
branches, returns to a flop, ends anywhere but its own ``scan_out`` or passes a
net with more than one driver. It also fails on a flop outside the chains, on
an SCE pin not driven from ``scan_en``, on a flop that is not on its chain's
clock (``clk`` for chains 0 to 6, ``ring_clk`` for chain 7) or shifts on the
falling edge, and on a synchronizer first stage that ends a chain or shifts
into any flop but its own second stage. A first stage is a flop named
``*meta*``, as in the RTL, or one that takes a constant or a flop of the other
clock on D and feeds a flop of its own clock.

The simulation builds the netlist with Verilator and zero-delay cell models
written from the typical-corner Liberty file, and shifts at 40 ns with
``test_mode``, ``scan_en`` and both resets high. After a 40,000-cycle flush, a
single one followed by 64 random bits is shifted into each chain on its own
clock. The cycle at which the one appears gives the chain length, which must
equal the traced flop count, and the following bits must match. A chain whose
one does not appear within 20,000 cycles is shifted again on both clocks, and
fails as mixing clocks if it then shifts, or as broken or too long if it does
not.

The chains of the block of run 09 after clock-tree repair are listed in the
following table. All 8,809 flops are in a chain and take SCE from
``scan_en``, no chain mixes the clocks. The name and the structure each find
the same six synchronizer first stages, and each of them shifts into its own
second stage, so none ends a chain. A run took 107 s, of which the Verilator
build was 72 s and the simulation 27 s.

=======  ============  =====  ==============================================
Chain    Clock         Flops  Last flop
=======  ============  =====  ==============================================
0        ``clk``       1,209  ``gen_line_buffer[2].receive_buffer/sample[1][10]``
1        ``clk``       1,208  ``gen_lane[12].mac_lane/accumulator[8]``
2        ``clk``       1,208  ``gen_lane[11].mac_lane/partial_sum[4]``
3        ``clk``       1,208  ``scheduler/shadow_issued[1]``
4        ``clk``       1,209  ``gen_lane[5].mac_lane/product[13]``
5        ``clk``       1,208  ``correlator/gen_lane[1].partial_sum[19]``
6        ``clk``       1,208  ``correlator/gen_lane[0].partial_sum[16]``
7        ``ring_clk``    351  ``ring_node/ring_out_data[10]``
=======  ============  =====  ==============================================

The check was first run on the block of run 06, whose chains were walked in
stripes across the whole width. On that netlist every chain shifted, but
the trace failed, because each ``scan_out`` bit had two drivers. The stitching step connected the port to
the chain's last flop and left the RTL's tie-low and its output buffer in
place, still driving a net named like the port bit, which ``write_verilog``
joined to the port. Verilator resolved the conflict silently, so only the
trace showed it, and the sign-off command's structure check failed on the
same eight nets. Stitching now removes the tie, the buffer and their nets.
On the clock-tree database of the next placement (soft blockages over the
channel tops), the check passed with the same chain lengths, and the
sign-off command's structure and crossings checks passed too.

The check failed as expected on copies of the netlist with one link of chain 3
cut (in the trace and in the simulation), with a flop of chain 7 moved to a
``clk`` leaf (in both) and with the request synchronizer's first stage moved
to the end of chain 6 (in the trace, because that chain still shifts). With
the eight leftover buffers and tie cells removed, it passed.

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
orientation, the data pins' centres on met3 tracks, the margins beside the
outer macros, channels, gap, edge offsets and halos, the band's density against the channels', the distance
of each SRAM read register from its data pin, pin sides, the ring pins
over the span that the settings name, signal and supply layers and the scan
chains. The ring-pin item failed as expected on the placed block of run 12
when the span was set to the gap between lines 1 and 2. It failed on the
placed block of run 04 on two items. The side-margin and density items
failed as expected on the placed block of run 06a (margins of 27 and 31 um,
band at 75.1% against channels at 29.7%), and the whole check passed on the
placed block of run 09. The met3-track item failed as expected on the
placed block of run 19, whose data pins stood 0.15 um off the tracks, and
passed on that of run 20.
``scripts/check_no_withdrawn_sram.sh`` searches the synthesized netlist, the
run-time view list and every database for the 32x512 macro. It failed as
expected on a view list with the 32x512 LEF added.

4.6 Clock-domain crossings
--------------------------

The sign-off command's crossings check takes its schemes from the
``[[crossing]]`` entries of ``signoff/parowan_ec.toml``. ``clk`` and
``ring_clk`` meet only in the ring bridge, and the two reset ports are
asynchronous. The entries are listed in the following table, with the
crossings that each one took in functional mode on the final layout of run
32.

=================  ======================================================  =========
Scheme             From                                                    Crossings
=================  ======================================================  =========
synchroniser       ``ring_bridge.request``, ``core_ack``, ``core_free``           3
qualified          ``ring_bridge.core_cmd_kind``, ``core_cmd_line``,             448
                   ``core_cmd_tap``, ``core_cmd_data``
qualified          ``ring_bridge.result_block``, ``result_read_data``            96
reset              ``rst_n`` into ``core_reset_sync``                              2
reset              ``ring_rst_n`` into ``ring_reset_sync``                         2
reset              ``core_reset_sync.stage`` into
                   ``ring_bridge.core_state_sync``                                 2
other (shift)      ``rst_n``, ``ring_rst_n``                                       0
=================  ======================================================  =========

The request, acknowledge and idle levels pass two-flop synchronizers. The
command is loaded a ``ring_clk`` cycle before the request and held until the
acknowledge returns, and the core side reads it only under ``core_cmd_valid``,
which follows the synchronized request. The results are held while the
acknowledge is high and are taken on the ring side only when the synchronized
acknowledge meets the open request. The synchronized core reset clears a
``ring_clk`` chain whose input is tied high, which reports a core reset to the
ring side at once and its release two ``ring_clk`` edges later.

The three reset entries apply to functional mode only, because ``test_mode``
high bypasses both reset synchronizers and hands each reset port to the flops
of its domain. Shift mode has an entry of its own for that bypass, which the
command takes on its reason alone. It does not search shift mode, in which
only the chains shift. All 553 crossings were matched. Listing the command
data as a synchroniser instead of qualified data failed as expected, because
logic in the scheduler joins several command bits ahead of one flop. No
``[[allow]]`` entry is needed. The structure check failed only on the eight
``scan_out`` nets of 4.3, and passes since stitching removes their old
drivers.

4.7 Faults
----------

The ``[[fault]]`` entries of the sign-off configuration plant one bad input
for each own check. The command's faults check runs the check on a clean copy
of the project and its build, where it must pass, and on a copy with the
fault, where it must fail and print the expected words. A fault on RTL is a
patch in ``faults/``. A fault on a built file damages the copy's file and
calls the check's script, not its make target, because the flow stamps of a
copy name other paths and make would run the flow again there. The layout
files that these faults read are named under ``needs``, so that they are
copied from a large build. The clock report faults run one mode and corner
(func, ff), the one corner at which the clean tree meets the clock-path limit
at every pin (section 4.11).

The faults are listed in the following table with what the check printed.

========================  ===========================  ==============================  ===================================
Check                     Fault                        Bad input                       Printed
========================  ===========================  ==============================  ===================================
``xcheck``                ``xcheck_tx_count_reset``    Reset of the transmit queue     ``tx_ready`` unknown from ``clk``
                                                       count removed from              edge 294, at 3,432 of 4,000 edges
                                                       ``ec_stream_in.sv``
``xcheck-netlist``        ``xcheck_netlist_open_d``    D input of the                  ``ring_out_valid`` unknown from
                                                       ``ring_out_valid`` register     ``ring_clk`` edge 4, at 996 of
                                                       left open in the views'         1,006 edges
                                                       netlist
``check-coef-path``       ``coef_path_extra_stage``    A second operand register in    Worst edge 8, limit 7
                                                       the lane
``check-cells``           ``cells_netlist_twice``      Synthesized netlist written     76,404 logic cells exceed 58,500
                                                       twice over
``check-floorplan``       ``floorplan_pin_east``       ``tx_valid`` moved to the east  Pin sides: ``tx_valid`` on east,
                                                       edge of the placed database     wanted west
``check-withdrawn-sram``  ``withdrawn_sram_view``      The 32x512 LEF added to the     The view list names the 32x512
                                                       run-time view list              macro
``check-scan-shift``      ``scan_chain_cut``           SCD pin of the last flop of     Chain 3 ends without reaching
                                                       chain 3 left open in the final  ``scan_out[3]``, one flop in no
                                                       database                        chain, no marker within 20,000
                                                                                       cycles
``report-clocks``         ``clock_leaf_weak``          Leaf buffer of the              At ff, 7 clock pins at up to
                                                       ``tx_ready`` register changed   0.460 ns, over the SDC's 0.30 ns
                                                       to clkbuf_1 in the final        (run 29)
                                                       database
``report-clocks``         ``clock_port_buffer_weak``   Buffer beside the ``clk`` pin   At ff, 2 pins of the clock network
                                                       changed to clkbuf_1 in the      at up to 0.310 ns, while every
                                                       final database                  register clock pin stays within
                                                                                       the limit (run 29)
``check-sram-drc``        ``sram_edge_met4``           A 0.3 x 1.0 um met4 rectangle   ``m4.2``, 1 marker inside the
                                                       0.2 um from the ``dout0[27]``   windows (by hand on run 23's
                                                       pin strip of one SRAM, in the   and run 25's GDS; 0 markers
                                                       streamed GDS                    without the rectangle)
========================  ===========================  ==============================  ===================================

The faults check was run alone on a copy of run 18's build with the
committed flow and passed all 8 faults in 353 s. In run 25 the sign-off
command's faults check passed all 9 in 339 s, and in run 29b all 10 in
317 s (at commit 2591ab7; at
3e33baf it stopped on ``sram_edge_met4`` because the check itself failed
without the fault, on a relative report path that the kit's deck wrote
under the input's folder). The scan shift fault sets
that time, because its clean and faulted runs take about 2.5 and 3.5
minutes. Every other fault takes less than 2.5 minutes for both runs.

4.8 SRAM pin edges
------------------

The sign-off DRC reads the SRAMs as black boxes with their pins only, and
the router keeps to the SRAM abstract, whose met4 obstruction in the pin
bands comes from the macro's GDS (SRAM abstract in the Parowan-EC
specification). ``scripts/check_sram_drc.sh`` checks what neither sees: it
cuts two windows for each SRAM from the streamed GDS, which holds the
SRAMs' full GDS, one along each pin edge from 3 um outside the macro to
5 um inside it and 3 um beyond each end, and runs the kit's KLayout deck
with its back-end rules (metals, vias, pins as metal) on the 16 windows.
The cut makes false markers at each window's edge, so markers that come
within 0.5 um of a window's edge are counted apart and left out; every
other marker fails the check, as does a deck that stops, a report that
cannot be read or a marker whose place cannot be parsed. On run 23's GDS
(made with the kit's abstract) the check found 0 markers inside the windows
and 809 at their edges, in 12 s; on run 25's GDS, 0 inside and 806 at the
edges.

4.9 Detours
-----------

``scripts/check_detours.py`` reads a routed database and lists every signal
net, clock nets included, whose routed length exceeds three times the
half-perimeter of its pins plus 500 um. A net without a wire, a pin without
a place or an unreadable database fails the check. ``make signoff`` runs it
on the detailed route before the ECO stage (``make check-detours-route``)
and on the final route (``make check-detours-final``). On run 32's
databases it listed 3 nets before the ECO stage and none after it, in about
3 s each, so the first step stands in signoff/pending and the second
passes. On a copy of
run 26's final database with the load of a two-pin net of 1,174 um moved
beside its driver it listed that net too (8.6 um of pin spread). The check
has no planted fault in the sign-off configuration yet, because the
command's faults check needs it to pass on the clean build first, and the
step before the ECO stage fails there while detours remain.

4.10 Strap grid
---------------

With ``STRAP_GRID`` set to ``pitch``, the abstract check of ``make views``
(``scripts/check_abstract.py``) holds every met5 supply pin of the LEF to
the pitch and strap centres that the settings give (power grid in the
Parowan-EC specification), and requires a strap at every centre that fits
on the die. On the abstract of run 26, whose straps follow the spans
between the macro bars, it failed as expected (VPWR at 3.040 um off the
grid, no strap at 4.015 um). It also failed on an abstract written from a
power-grid database laid at the pitch, with one VPWR strap moved 1.0 um
north (VPWR at 1,358.020 um off the grid), and passed without the move.
``faults/strap_off_pitch.py`` plants that move. It is not yet a fault of the
sign-off configuration, because the item runs only with the pitch grid,
which is not the flow's default until a ``make signoff`` run passes with it.

4.11 Clock network slew
-----------------------

The SDC limits the slew on the clock paths of both clocks to 0.30 ns
(``set_max_transition -clock_path``). OpenSTA holds the pins inside a clock
tree to the design's limit only, so the clock report traces each clock from
its source port through every buffer, inverter, clock gate and multiplexer to
the clock pins of its sinks, and holds every pin on the way to the SDC's
clock-path limit, in both modes and at every corner. A pin of no known stage,
a pin without a slew, a clock net that the trace does not reach, or an SDC
without the limit fails the item.

On the final layout of run 32 every pin of both clock networks meets the
limit at every corner. The figures are given in the following table for the
functional mode. The shift mode gives the same figures, because
``test_mode`` only opens the line clock gates.

============  ======  ======  ========  =================
Clock         Corner  Pins    Worst     Pins over 0.30 ns
============  ======  ======  ========  =================
``clk``       ss      11,900  0.274 ns  0
``clk``       tt      11,900  0.177 ns  0
``clk``       ff      11,900  0.134 ns  0
``ring_clk``  ss      450     0.195 ns  0
``ring_clk``  tt      450     0.123 ns  0
``ring_clk``  ff      450     0.093 ns  0
============  ======  ======  ========  =================

The clock-tree stage splits each clock net that a placement estimate with
doubled wire lengths reads over 0.28 ns at ss onto a copy of its driver
beside it, and the ECO stage puts a clkbuf_16 in the middle of the route of
each clock net that its extraction still reads over 0.28 ns (run record
"Run 30 and Its Probes: Clock Trees and Their Slew"). The worst pin at ss,
0.274 ns at ``clkbuf_3_0_0_line_clock[3]/A``, leaves 0.026 ns.

5. Known Weaknesses
===================

5.1 Mutant survivors
--------------------

The last mutant run was made in run 32 on commit e2fe60b, with the twelve
bench runs of that commit. Its figures are given in the following table.

==========================  ======================  =====
Item                        Result                  Bar
==========================  ======================  =====
Mutants over all modules    27 of 30 caught (90%),  85%
                            1 more proved
                            equivalent
Mutants in control logic    20 of 20 caught         70%
                            (100%), 1 set aside
Line coverage               668 of 668 (100%)       90%
Branch coverage             267 of 268 (99.6%)      90%
==========================  ======================  =====

The same three mutants survive as with the eleven runs of release 1.1. Each
was applied by hand to a copy of the RTL and survived those eleven runs
there too. None of them can be caught by a check that
follows the specification and passes on the RTL, so no run was added for them.
The reasons are given in the following table.

=============================================  ==============================================================
Survivor                                       Reason
=============================================  ==============================================================
Bit 31 of correlator lane 2's gradient sum     Equivalent for every input. The register is read by each of
inverted at the flop output                    the 15 accumulations of a window and by the gradient capture.
(``ec_correlator.sv``)                         Every read adds 2^31 modulo 2^32, and the 16 reads cancel, so
                                               every gradient of a complete window is unchanged. A
                                               k-induction proof (SymbiYosys) of the lane accumulator
                                               against its mutated copy passed for any product sequence. The
                                               same proof with bit 30 fails at step 20, and that mutant fails
                                               nine of the eleven runs. A longer workload cannot help.
Receive buffer write position bit 0 stuck at   Equivalent for every input from reset. The compare is that of
1 in one compare (``ec_rx_buffer.sv``)         sample 17 of line 3 (bank 1, index 1), so a write of position
                                               16 also lands in sample 17. Positions are written in order,
                                               and a bank is read only when all 16 of its samples are in, so
                                               sample 17 is always written again before it is read. A probe
                                               on a copy of the RTL saw all 81 reads of that sample in the
                                               eleven runs follow its own write. The same fault in the
                                               compare of sample 16, which is then never written, fails all
                                               eleven runs.
Reset of the bridge's core-state synchronizer  Differs only when ``rst_n`` falls again just as the ring side
output flop removed (``ec_sync.sv``)           detects its release. The first flop keeps its reset, so the
                                               output flop takes a zero at the first ``ring_clk`` edge of
                                               any core reset, and every release is seen as in the RTL
                                               whatever the reset length. A second core reset that starts in
                                               the last ``ring_clk`` period before the release is recorded
                                               makes the RTL drop that release and the mutant record it (see
                                               5.2). No check can require the RTL's result there, because the
                                               mutant's result is the one that the specification's wording
                                               asked for before its minimum time out of reset was added.
=============================================  ==============================================================

5.2 Core reset flag after a short release
-----------------------------------------

The specification sets ``core_reset`` whenever the core leaves a reset while
the ring domain is out of reset (specification, section 5.2). The core reset is released at the second ``clk``
edge after ``rst_n`` rises, and the ring side records the release at the third
``ring_clk`` edge after that. A release that reaches a synchronizer within its
recovery window before an edge, or within the 6 ns that the SDC allows from
the port, is taken one edge later in each synchronizer. The release is
therefore recorded at most about 6 + 3 x 12.58 + 4 x 50 = 244 ns after
``rst_n`` rises. The RTL does not record a release when a new core reset
starts before that edge. ``core_reset`` then stays clear during the second
reset and is set only at its release.

A copy of the testbench held ``rst_n`` low for 200 ns, released it, asserted it
again after a gap swept from 10 to 260 ns in steps of 5 ns and read
``LINE_STATUS`` 400 ns into the second reset. The flag read back is given in
the following table. The boundaries move with the phase of ``ring_clk``.

=======================  ==================  ==========================
Gap                      RTL                 Mutant without the reset
=======================  ==================  ==========================
10 to 90 ns              clear               clear
95 to 140 ns             clear               set, except at 100 ns
145 to 150 ns            set at 145 ns,      set
                         clear at 150 ns
155 to 260 ns            set                 set
=======================  ==================  ==========================

The same copy of the testbench applied single core resets of 2 to 119 ns,
far below the specification's minimum length, and both the RTL and the mutant
set ``core_reset`` after every one of them.

The specification therefore requires ``rst_n`` to stay high for at least 5
periods of ``ring_clk`` (250 ns) after a release (section 5.2). Within that rule the
third survivor is equivalent to the RTL.

5.3 Other checks
----------------

The sign-off command has run on routed layouts since run 15, with every
group of checks, both modes and the three corners. Its verdicts and figures
are recorded with each run in the run records, and the last one is given in
the README.

The scan shift check runs on the final database of each full run. The X
check runs on the RTL and, in the sign-off suite, on the views' netlist. It
holds ``test_mode`` and ``scan_en`` low, releases both resets together and
then each alone, and checks the control outputs from the first clock edge
after each release.
