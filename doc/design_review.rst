.. ===========================================================================
.. design_review.rst  Review findings against the plan
.. ===========================================================================

==========================================
Parowan-EC Echo Canceller: Design Review
==========================================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it.
Each finding below was shown with a failing case, and the plan was changed for
it. The last column names the test or run that covers the finding. Bench runs
are named by their plusargs (``test=ring``), and the scripts by their make
targets.

=====  ==========================================  ========  ==========================================  ===================================
No.    Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ===================================
R1     A ring load of a tap between the update's   high      Ring coefficient accesses of line L are     ``test=ring`` (loads into the
       read and write of that tap is overwritten,            granted only while L has no started         quarter under update, checked
       so the store holds neither order.                     line-block and is not in its update. The    against the model)
                                                             load takes effect from the next
                                                             line-block.
R2     A ring change near a line-block start       medium    The acknowledge returns the block number    ``test=ring`` (changes in
       applies to block b or b+1 by clock phase,             at which the change takes effect, shown in  mid-traffic, LINE_STATUS checked)
       so no timeless model can match.                       LINE_STATUS. The model applies changes by
                                                             block number.
R3     One read path per memory type cannot carry  medium    One 32-bit read register per macro shared   ``test=workload``
       the filter, the window preload and the                by filter and update, own update selects,   (``sample_cycles``),
       update, and each switch loses 8 cycles.               a half-word hold register for lane 0 and a  ``test=latency``
                                                             shadow window loaded at the switch.
R4     A transmit stream that lags the receive     high      Transmit sample n should come no later      ``test=latency``,
       stream pushes the last residual past 1,100            than receive sample n. A lag, allowed up    ``test=latency_lead``
       cycles.                                               to 16 samples, adds to the latency, as the
                                                             interface states.
R5     An asynchronous reset of one side clears    high      The held data registers of the bridge have  ``test=reset_ring``,
       the held command data while the other                 no reset. Only request, acknowledge and     ``test=reset_core``
       side still acts on them.                              busy are reset.
R6     A reset of one side alone leaves the two    medium    The bridge sends the whole configuration    ``test=reset_core``,
       copies of the configuration out of step.              again after either reset, and a core reset  ``test=reset_ring``
                                                             sets a sticky status bit.
R7     The band holds about 70% of the cells, too  medium    Receive buffers, correlator and ring        ``make check-floorplan`` (band
       dense to route.                                       bridge are placed in the channels and the   density at placement)
                                                             gap.
R8     The ring pins and ring node do not fit in   medium    Channels narrowed to about 70 um, gap       ``make check-floorplan`` (pin
       the north gap.                                        widened to about 100 um, ring narrowed to   sides), global-route overflow
                                                             16-bit words, 38 ports.
R9     A registered ``res_ready`` halves the       medium    ``res_ready`` enables the residual output   ``test=backpressure`` (one residual
       residual stream, and the latency row                  registers through one gate level. The       per cycle), ``test=latency``
       missed several terms.                                 latency budget is corrected to about
                                                             1,067.
R10    Long wires on the SRAM data pins exceed     medium    Each read register is placed within about   sign-off electrical check on the
       the macro's 27.56 fF load limit.                      100 um of wire from its data pins.          routed layout (not yet run)
=====  ==========================================  ========  ==========================================  ===================================

2. Further Cases
================

A second reading of the plan found the cases below. Each is settled in the
specification, and the table names the test that shows it.

=====  ==========================================  ========  ==========================================  ===================================
No.    Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ===================================
S1     A disabled line whose samples keep coming   high      A disabled line's samples are always        ``test=ring`` (a line disabled
       either fills its buffers and stalls the               accepted and counted and its history        from the start and enabled later)
       shared streams, or loses the pairing of               written. Its line-blocks are retired at
       transmit and receive samples when dropped.            block boundaries without filter, update or
                                                             residuals.
S2     A ring reset during a waiting coefficient   high      After a ring reset the bridge keeps its     ``test=reset_ring`` (reset in each
       command makes the core take the resent                held data and raises no request until the   cycle of a pending command)
       configuration as the old command.                     core's busy level and the acknowledge are
                                                             both low.
S3     A core reset between the two transfers of   medium    The sources restart both streams of every   ``test=reset_core``
       a sample pair shifts transmit against                 line at the same index after a core reset.
       receive for good.                                     The block cannot repair a pairing lost
                                                             outside it.
S4     The clear after a core reset erases a       medium    Coefficient commands are held unexecuted    ``test=reset_core`` (write of tap
       coefficient write that was acknowledged               and unacknowledged until the clear has      255 pending across the reset)
       during the clear.                                     finished.
=====  ==========================================  ========  ==========================================  ===================================

3. Floorplan After Global Routing
=================================

Global routing of the first clock-tree databases failed over the coefficient
row. The floorplan was reviewed again with the cases below, and the plan was
changed for them. The rows of R7 and R8 above are superseded where they
differ.

=====  ==========================================  ========  ==========================================  ===================================
No.    Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ===================================
F1     A 70 um channel mouth has about 167         high      Channels widened to about 138 um (about     Global-route overflow of run 13
       vertical tracks after the router's                    382 tracks at the adjustments of F4). The
       adjustments, less the met4 stripes, for               gap takes the rest of the width, about
       the 140 data-edge nets of two macros and              12 um.
       every other wire that leaves the channel.
F2     The 27 um and 31 um strips between the      high      The outer macros stand within one routing   ``make check-floorplan`` (side
       outer macros and the core edges took                  tile of the core edges, so the strips have  margins), global-route overflow of
       cells whose wires could leave only down               no rows.                                    run 09
       the strip or across a macro (run 06a).
F3     Cells in the gap reach the band only        medium    A soft blockage keeps the placer out of     Global-route overflow of run 09
       through its mouth, and the placer put the             the gap.
       coefficient line selects there because
       it sees the straight line over the macros
       (run 05).
F4     With the router keeping 35% of met2, the    high      The router keeps 20% of met2 and 5% of      Global-route overflow of run 13,
       mouths of the channel of lines 2 and 3                met4. The ring pins stand over the          ``make check-floorplan`` (ring
       overflowed and 43 nets were pushed across             channel of lines 2 and 3, whose mouth is    pins over the span)
       the macros (run 12, 1,218 overflow).                  as wide as the channel, not over the
                                                             12 um gap.
F5     R7's band density of 55% cannot be          medium    The band and the channels are filled to     ``make check-floorplan`` (band
       reached with the cells as they are: the               about equal density (band 59.9%,            density), global-route overflow
       band placed at 67% in run 16.                         channels 52.3% at the detailed placement    of run 19
                                                             of the probe before run 19), and global
                                                             routing must end without overflow.
F6     The ties of the unused port-1 inputs        high      The rows run on into the north and south    Antenna check of the sign-off
       stand on macro edges without rows, so                 die margins under soft blockages, and the   command, run 19
       their antenna diodes had no site and the              ties are moved onto their pins after
       global route's repair stopped at the                  global placement.
       first one (run 16, 254 nets open).
F7     The router's met4 access points on the      high      Each data edge stands 0.345 um back from    Detailed-route markers of run 19
       half-pitch grid fall on the turned                    its tile boundary, inside the pins.
       macros' data edges and leave NS Metal
       markers (569 in run 16).
F8     The data pins' centres stand 0.15 um off    high      Each macro row stands 0.15 um back from     ``make check-floorplan`` (data pins
       the met3 tracks, so the router's jog to a             its strip, which puts the data pins'        on tracks), sign-off DRC of run 20
       via on a track overhangs the pin toward a             centres on met3 tracks.
       neighbour 0.3 um away (16 m4.2 markers at
       sign-off, run 19).
F9     The kit's SRAM abstract fills met4          high      The run-time abstract takes the met4        Router markers of run 24,
       between the pins of both pin edges with               obstruction in the two pin bands from the   ``make check-sram-drc``
       obstruction where the macro's GDS draws               macro's GDS (SRAM abstract in the
       none; the router kept 0.4 um from it and              specification), and the layout along each
       left 35 met4 markers (runs 21 to 23).                 pin edge is checked with the SRAMs' GDS.
F10    The channel of lines 2 and 3 is full on     high      Partly open. The crossing paths end at      ``make check-detours-route`` and
       both vertical layers from its mouth to                the scheduler's command registers, which    ``make check-detours-final`` (3
       about 220 um up (met2 14 to 15 of 15                  take the tap and data at the grant, so      and 0 nets in run 32), sign-off
       tracks, met4 6 to 7 of 7 in each tile).               the long wires to the coefficient ports     slack
       The global route sends up to 13 nets                  are clk paths (+0.185 ns at ss in run
       round the north and east die margins                  32). The line selects of coef_path still
       (probe 27a), and the crossing paths of                reach the other channel through both
       release 1.1 rest on repeaters on them.                mouths, and 3 nets of the detailed route
                                                             detour. A soft blockage over the lowest
                                                             100 um of each channel (probe 27b) is
                                                             recorded with its result.
F11    One strap of each net per pitch cannot      medium    Three strap pairs in each pitch of          ``make views`` (abstract check,
       lie on all four bars of a turned macro:               27.245 um from the die's south edge, one    strap grid, with the pitch
       the VGND bars are 475.32 um apart and                 on the lower bars, one on the upper bars,   grid; by hand with a moved
       the VPWR bars 468.52 um, and those                    one in the strips (power grid in the        strap, probe 27d)
       distances share no divisor above                      specification). Laid with STRAP_GRID =
       0.68 um (probe 27d).                                  pitch, in no passing make signoff run.
=====  ==========================================  ========  ==========================================  ===================================

4. Stream Pairing After Release 1.1
===================================

Release 1.1 stopped both streams in the case below, which its interface
allowed. The interface now limits the sources, and the design is unchanged.

=====  ==========================================  ========  ==========================================  ===================================
No.    Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ===================================
P1     One line's transmit stream far ahead (300   high      The sources keep a lead of at most 192      ``test=pairing`` (both limits;
       samples) meets the history hold-off, its              samples and a lag of at most 16 samples     fails with ``+lead=300``)
       held word blocks the other lines' words,              per line. Within them no transmit word
       and a receive source that waits for one of            meets the hold-off and every receive
       them stops both streams for good. A lag               buffer that is full holds a ready
       beyond the receive buffer does the same.              line-block.
=====  ==========================================  ========  ==========================================  ===================================
