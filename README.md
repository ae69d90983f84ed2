<!-- ======================================================================= -->
<!-- README.md  Parowan-EC block overview and status                          -->
<!-- ======================================================================= -->

# Parowan-EC

Parowan-EC is the four-line echo canceller block of an ADSL2+ central-office
line card. Each line's 12-bit transmit reference and 16-bit receive samples
arrive at 1.104 MS/s, and a 256-tap block FIR with sixteen multiply-accumulate
lanes removes the echo of the line's own downstream signal. A block-LMS update
refreshes a quarter of each line's taps after every 16-sample block. The block
is built in sky130 (sky130_fd_sc_hd) at 79.488 MHz with eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros, one history store and one coefficient
store for each line. Configuration and coefficient access use a register ring
on its own 20 MHz clock.

![Block after detailed routing, run 16](runs/pictures/run16_routed.png)

The picture shows the block of run 16 after detailed routing (1,888 x
1,352 um, drawn by scripts/layout_picture.py from the final DEF without the
supply straps): coefficient SRAMs in the north row, history SRAMs in the
south row, the band between them and the two 138 um channels, which the
placer fills about as densely as the band. The 12 um gap between lines 1
and 2 has no rows, and the ring pins stand over the channel of lines 2
and 3.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run that produced it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Residuals against the reference model | bit-identical | bit-identical in all 11 bench runs | sign-off bench check |
| Cycles per sample period, four lines at full rate | 72 | 72 (the bench drives exactly full rate, no stall) | bench `test=workload` |
| Residual latency, aligned lines | 1,100 cycles | 1,061 | bench `test=latency` |
| Coefficient address to accumulator | 7 cycles | 7 | `make check-coef-path` |
| Core clock 12.580 ns, ss 1.60 V 100 C, OCV, 0.38 ns uncertainty | WNS >= 0 | +0.094 ns after clock-tree repair (propagated clocks, placement parasitics) | run 09 |
| Hold, ff | >= 0 | +0.052 ns after clock-tree repair | run 09 |
| Port registers against the mean clock arrival | 500 ps | 0.105 ns at ss (clock report, placement parasitics) | run 09 |
| Clock-pin slew at tt | 150 ps | 0.127 ns (clock report, placement parasitics) | run 09 |
| Starting utilization | 48% | 48.18% | run 09 |
| Band and channel density at placement | within 10 points | band 67.3%, channels 63.9% | run 09 |
| Read register to SRAM data pin (review R10) | about 100 um | 33 um | run 09 |
| Global routing | no overflow | 0 (3.53 m of wire after the repairs) | run 16 |
| Detailed routing | no violation | 623 after 8 iterations (run 16); at sign-off after the patches, 104 markers and 11 shorts (run 18) | runs 16, 18 |
| Setup and hold after routing, sign-off slack check | >= 0 | setup +0.030 ns (ss); hold -0.037 ns (ff) | run 16 |
| Cells | about 39,000 | 38,202 logic cells (40,838 with buffers and ties) | `make check-cells` |
| Static IR drop per rail | 3% | 0.011% (sign-off ir check, the grid fed over all its top straps, the command's default) | run 16 |
| 32x512 macro instances or views | none | none in the build | `make check-withdrawn-sram` |

The run figures come from run 09 of the run table (runs/runs.rst), built
with the flow of commit 856dd5d on the RTL of commit e20ccf6, at 8 threads,
except the routing, slack and IR rows, which come from run 16: `make
signoff` on a clean clone of commit be8ba5b (flow of commit acc37d5, same
RTL) at 11 threads, recorded in runs/07-clean-run-and-eco.rst. Run 16 has
the floorplan of specification 6.2 (138 um channels), so its placement
figures differ from run 09's: setup +0.096 ns and hold +0.051 ns after
clock-tree repair, 653,708 um2. The bench figures come from the sign-off
bench check on the same RTL.

## Status

The design is not signed off. The RTL is frozen at commit e20ccf6, the last
commit that changed `rtl/`; any later RTL change must give, in its commit
message, the report, review finding or failing test that calls for it. The
full-size block is synthesized, scanned, placed, given its clock trees,
routed globally without overflow and routed in detail to a GDS with its
hand-off views. Run 16 is `make signoff` on a clean clone of one commit
(be8ba5b, flow of acc37d5) with nothing changed while it ran: `10 passed, 0
failed`, and the sign-off command's verdict in both modes at every corner
is `SIGNOFF OPEN parowan_ec (not signed off): 22 passed; open: routing,
antenna, drc, lvs, slack, electrical, record` (every failing item stands in
signoff/pending). That layout is dirty: the detailed router was stopped
after eight iterations with 623 violations left, 254 nets break antenna
rules, 1,073 pins miss the slew limit at ss and hold misses by 0.037 ns at
ff. Setup passes at every corner, and the gate-level bench, equivalence,
crossings, power and IR drop pass on the layout, as do the scan shift check
and the clock report (both modes, three corners, extracted). Its figures:
setup slack +0.030 ns, hold slack -0.037 ns, 666,856 um2 of cells, 2.49 m of
wire, 132.3 mW. runs/07-clean-run-and-eco.rst has the details.

Run 18 is run 16's build with commit eca3fc1 pulled in: a metal-only patch
stage after the detailed route, which adds a met4 rectangle where the
router's jog meets a rotated SRAM's pin. Its sign-off run, made with
`--record`, wrote runs/signoff.csv (the command's own file, committed as
written) and ended `SIGNOFF FAIL parowan_ec (not signed off): 22 passed;
failed: record; open: routing, antenna, drc, lvs, slack, electrical`; the
record item failed only because its pending row was still listed. With
that row removed (commit 7a496ea), the command was run again on run 18's
layout: `SIGNOFF OPEN parowan_ec (not signed off): 23 passed; open: routing,
antenna, drc, lvs, slack, electrical` in both modes at every corner, with
the record check passing (17 of 17 items). The patches took the router
checker's markers from 621 to 104 and the DRC markers from 1,162 to 60 (no
NS Metal and no m4.1 left, 52 met4 and 36 m4.2 spacing markers new where a
patched jog comes near a neighbouring net); the other figures equal run
16's. An ECO stage that repaired slew and hold on extracted parasitics and
routed the changed nets again (commit e3e7868, run 17) made setup fail by
3.2 ns, because those nets took long detours beside the finished wires; it
was replaced by the patch stage. runs/07-clean-run-and-eco.rst records runs
16 to 18.

Closed: specification, interface and review table; the reference model and
its vector sets; the full-size RTL at LANES = 16 with the seven-edge
coefficient path; the self-checking testbench, with coverage and mutants in
CI; the constraints of both modes; the crossing entries of the sign-off
configuration; the flow from synthesis to GDS with scan, clock trees,
repairs and fill, and the hand-off views; the own checks (X propagation,
coefficient path, cell count, floorplan, withdrawn macro, scan shift on the
final netlist, clock report). The floorplan was changed after runs 05, 06
and 12 (review findings F1 to F4): 138 um channels, a 12 um gap without
rows, the ring pins over the channel of lines 2 and 3 and no strips beside
the outer macros, with the global router keeping back 20% of met2 and none
of met4.

Open, each listed in signoff/pending unless marked (figures of run 18):
- Routing: 104 markers by the router's checker and 11 shorts by trace: 52
  at the violations that the detailed router left after its eight
  iterations (the router's default of 64 did not fit the session) and 52
  met4 spacing markers new with the patches.
- Antennas: 254 nets. The global route's repair stops at the first diode
  that it puts beside a macro pin on an edge without rows (the ties into
  the unused port-1 pins), so its later iterations never run; the detailed
  route's round is skipped while routing violations are left, and
  repair_antennas on the routed database crashes (segmentation fault in
  five probes).
- Electrical: 1,073 pins over the 0.5 ns slew limit at ss, worst 2.6 ns:
  nets that the global route keeps from its repairs, and nets that its
  repairs buffer and that are then routed longer than the repair's
  estimate.
- Hold: -0.037 ns at ff on 12 endpoints.
- LVS: 3 shorts in the extracted layout, where the router left shorts.
- DRC: 10 m1.2, 7 m2.2 and 43 m4.2 spacing markers, 36 of the m4.2 ones
  new with the patches.
- The locked cell limit, which states twice the specification's estimate.
- Not in signoff/pending: the stage reports count the decap cells among the
  cells after fill (78,835 cells and 88.6% utilization at the final stage of
  runs 16 and 18); the sign-off figures leave them out.

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self-checks, the sign-off command's function
checks (bench, coverage, mutants), the project's own RTL checks, the flow
through detailed placement with its floorplan checks, and the sign-off
command's early constraint check on the placed database. It ends with a line
`N passed, N failed`, and a step whose only failures are listed in
signoff/pending is reported as open. On a clean clone of commit 987f02f,
with an empty HOME and 4 flow threads beside an 11-thread run, it gave `10
passed, 0 failed`, its steps taking 56 minutes, 50 of them in the flow
through detailed placement, mostly global placement; so CI is over its
20-minute aim (bda3768: 54 minutes at 4 threads). On a clean clone of eca3fc1 (the
patch stage), with 3 flow threads beside a 14-thread run: `10 passed, 0
failed`, 60 minutes of steps. The later commits change only documents, run
records, runs/signoff.csv and signoff/pending.

    make signoff

rebuilds the layout from the RTL through the clock tree, routing, the
patch stage and GDS,
writes the hand-off views (`make views`, described in doc/integration.rst),
runs the own checks (model, X check, coefficient path, cell count,
floorplan, withdrawn macro, scan shift on the final netlist, clock report)
and then the sign-off command on every group, mode and corner. It takes
hours and runs outside CI. When the `gds` step fails, the steps that need
the layout are reported as failed without running. The design is one level,
so there is no flat-timing script.

`make vectors` rewrites the vector sets from the reference model. Each flow
stage is a make target (`place`, `cts`, `global-route`, `detail-route`,
`patch`, `final`, `gds`), and a stage reruns only when the content of its
inputs or the value of a setting that it reads changes. `build/` is a local folder or
link and is never committed.

## Tools

The project needs the `signoff` command (version 1.6), which is the project's
sign-off, together with OpenROAD, OpenROAD-flow-scripts (at `$FLOW_HOME`),
Yosys 0.69 with read_slang, Verilator 5, Icarus Verilog, KLayout with its
Python module (for the GDS and the layout picture), Python 3 and the sky130A
PDK at `$PDK_ROOT`.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | Function, schedule, memories, clocks, resets, floorplan and budgets |
| doc/interface.rst | Ports, streams, ring frames, registers and request conflicts |
| doc/design_review.rst | Review findings and the tests that cover them |
| doc/integration.rst | Notes for chip integration and the hand-off views |
| doc/verification.rst | Reference model, vectors, testbench, own checks and known weaknesses |
| runs/ | Run table and records |
