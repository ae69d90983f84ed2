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

![Final block of run 23, cells by unit](runs/pictures/run23_units.png)

The picture shows the final block of run 23, drawn by
scripts/layout_picture.py from its final database with the fill left out:
coefficient stores in the north row, history stores in the south row, the
stream inputs on the west edge and the residual outputs on the east edge,
with the cells coloured by unit.

## Targets and results

The table compares the specification's targets with the figures of run 23,
`make signoff` on a clean clone of commit fd2065b (section Status), unless
another source is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Residuals against the reference model | bit-identical | bit-identical in all 15 bench items | sign-off bench check |
| Cycles per sample period, four lines at full rate | 72 | 72 (the bench drives exactly full rate, no stall) | sign-off goals |
| Residual latency, aligned lines | 1,100 cycles | 1,061 | sign-off goals |
| Coefficient address to accumulator | 7 cycles | 7 | `make check-coef-path` |
| Core clock 12.580 ns, ss 1.60 V 100 C, OCV, 0.38 ns uncertainty | WNS >= 0 | +0.058 ns | sign-off slack |
| Hold, every corner | >= 0 | +0.062 ns | sign-off slack |
| Port registers against the mean clock arrival | 500 ps | 0.225 ns at ss | `make report-clocks` |
| Clock-pin slew at tt | 150 ps | 0.132 ns | `make report-clocks` |
| Transition limits (specification 7.3) | 1.25 ns data, 0.30 ns clock, 0.5 ns SRAM address | no pin over at any corner, no driver over capacitance | sign-off electrical |
| Die area (outline at 48%) | at most 2,634,000 um2 | 2,620,938 um2 (1,908.08 x 1,373.60 um) | sign-off goals |
| Starting utilization | 48% | 48.18% | `make check-floorplan` |
| Band and channel density at placement | within 10 points | band 59.9%, channels 52.6% | `make check-floorplan` |
| Read register to SRAM data pin (review R10) | about 100 um | 32 um | `make check-floorplan` |
| Global routing | no overflow | 0 | global-route stage |
| Detailed routing | no violation | 35 met4 spacing markers at the SRAM edges, no short (with the kit's SRAM abstract; 0 with the abstract of commit 79a40b4, probe 24a) | sign-off routing |
| Antennas | no violation | 0 nets | sign-off antenna |
| DRC and LVS | clean | clean (0 markers, 0 shorts, 0 opens) | sign-off drc, lvs |
| Cells | about 39,000 | 38,183 logic cells (40,830 with buffers and ties) | sign-off size |
| Static IR drop per rail | 3% | 0.016% (the grid fed over all its top straps, the command's default) | sign-off ir |
| Power at the workload, tt | none given | 130.7 mW | sign-off power |
| 32x512 macro instances or views | none | none in the build | `make check-withdrawn-sram` |

## Status

The design is not signed off. Since run 23, commit 79a40b4 takes the met4
obstruction of the SRAM abstract in its two pin bands from the macro's own
GDS (specification 6.6), adds `make check-sram-drc`, the kit's back-end DRC
rules along the SRAM pin edges on the layout with the SRAMs' GDS, and
removes the routing row of signoff/pending. Probe 24a read run 23's routed
layout with the new abstract: the router's checker found 0 markers (35 with
the kit's). Run 24, `make signoff` on a clean clone of 79a40b4, is not
finished: its detailed route ended with no violation for the first time,
and its two stops, one in the detailed route's antenna round and one on a
net that the ECO stage routed through two SRAMs, were fixed in af2860a and
0a9920d ("Run 24 and Its Probes: SRAM Abstract from Its GDS", runs/). Its
third start stopped in the ECO stage's first repair round (GRT-0232,
congestion too high) after the antenna rounds had left setup at -2.252 ns
and 222 pins over a limit on the stage's extraction, so `make signoff`
ended `6 passed, 7 failed` and run 24 has no verdict. The figures below
are still run 23's, and no sign-off verdict of the current commit is on
record.

Run 23 is
`FLOW_THREADS=11 JOBS=11 make signoff` on a clean clone of commit fd2065b,
in a folder of its own with the locked limits beside it and an empty build
folder, run without interruption; it is recorded in the run record "Run 23
and Its Probes: Sign-off Extraction, Repeaters, Repair Rounds" (runs/).
Every stage before the ECO stage gave the same figures as run 21's. `make
signoff` ended `11 passed, 1 failed` (signoff), and the sign-off command
printed

    SIGNOFF FAIL parowan_ec (not signed off): 28 passed; failed: slack, electrical; open: routing; not applicable: frozen, rebuilt, levels

Slack and electrical failed only because their pending rows matched
nothing: both pass at every corner in both modes. Commit 29477a5 removes
the two rows, and `signoff run signoff/parowan_ec.toml --record` on the
same build wrote runs/signoff.csv, which is committed as written, and
printed

    SIGNOFF OPEN parowan_ec (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

Closed: specification, interface and review table; the reference model and
its vector sets; the full-size RTL, frozen at commit e20ccf6; the
self-checking testbench, with coverage and mutants in CI; the constraints
of both modes, with the transition limits derived in the specification
(section 7.3); the crossing entries; the flow from synthesis to GDS with
scan, clock trees, repairs, antenna repair, fill and an ECO stage on the
routed database, and the hand-off views, read back under an empty top
level at every corner; the own checks, each seen to fail on a planted fault
in every sign-off run (8 of 8 in run 23; `check-sram-drc` and its fault, added since, were run by hand only); the integration notes; DRC, LVS, antennas
and, since run 23, setup, hold and the transition and capacitance limits.
The ECO stage extracts at the sign-off command's rules (the kit's maximum
rules at ss and minimum rules at ff, with the cut resistances of its
technology LEF), puts chains of repeaters along routes that run far longer
than their pins' spread, and repairs again in up to two rounds after the
first pass; its antenna rounds put a diode or a buffer beside every pin
over a rule on the routed wires.

Open:
- Routing, no longer in signoff/pending: run 23 had 35 met4 spacing markers between the router's wires and the
  SRAMs' obstructions, at the clk1 pins of port 1 and along the data
  edges, at the same places after every ECO round and in runs 21 to 23.
  Three attempts have been made (the data edges set back from the tile
  grid, the rows moved onto the met3 tracks, met4 blockages in the free
  ring inside the edges, which made it worse), so the miss stays with its
  best figure. Sign-off DRC, which reads the SRAMs as black boxes,
  reports none of them, and a probe of run 23's markers against the kit's
  SRAM GDS found no met4 of the macro within 0.6 um of any of them: the
  abstract's obstruction covers met4 that the macro does not draw. The
  fourth attempt, the abstract of 79a40b4, awaits run 24's verdict.
- Not in signoff/pending: CI takes 20 to 31 minutes of steps on an idle
  machine and 22 to 39 on a loaded one, mostly the global placer's
  timing-driven repair and rebuffering (record 09, section 1).

## Release 1.0

Release 1.0 holds the RTL (frozen at e20ccf6), the testbench and vectors,
the constraints, the flow that builds the layout and the hand-off views
(GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF, SDC), the own checks
with their planted faults, the sign-off configuration and the documents.
No view is committed: `make views` writes them from the build. The release
run is run 19 (layout of commit 0f41d2b), on which `signoff run
signoff/parowan_ec.toml --release` was run with the configuration, pending
list and record of commit c579c0c, and printed

    SIGNOFF FAIL parowan_ec (not signed off): 25 passed; failed: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels

The block is not signed off. The release bars fail every item that is open
under signoff/pending: routing (120 met4 and 1 met3 spacing, 1 short),
antennas (94 nets), DRC (17 markers), LVS (1 short), setup (-1.002 ns on
one crossing) and slew (385 pins at ss). The record, faults, lock, bench,
equivalence, crossings, timing constraints, clocks, power and IR checks
pass. The views check fails on the two short strap pairs in the strips.

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self-checks, the sign-off command's function
checks (bench, coverage, mutants), the project's own RTL checks, the flow
through detailed placement with its floorplan checks, and the sign-off
command's early constraint check on the placed database. It ends with a line
`N passed, N failed`, and a step whose only failures are listed in
signoff/pending is reported as open. On a clean clone of commit 8ba9d8a,
with an empty HOME and 3 flow threads, on a machine with no other flow run,
it gave `10 passed, 0 failed`, its steps taking 20 minutes (1,208 s), 17 of
them in the flow through detailed placement (global placement 651 s). A
clean clone of fd2065b, the last commit that changes the flow, gave `10
passed, 0 failed` in 25 minutes of steps (1,510 s, the flow through
detailed placement 1,277 s) beside run 23 at 11 threads; clean clones of
6257689 and 3f10746 gave the same in 1,318 s and 1,553 s beside runs 21 and
22. A clean clone of 7eaa9a2, alone on the machine, gave `10 passed, 0
failed` in 31 minutes of steps (1,849 s, global placement 1,015 s). On
earlier clean
clones (a25c069, 88a9ea8 and c579c0c) the steps took 34 to 39 minutes, the
one of 88a9ea8 beside an 11-thread run, so CI meets its 20-minute aim at
best on an idle machine, and not on every one.

    make signoff

rebuilds the layout from the RTL through the clock tree, routing and GDS,
writes the hand-off views and reads them back (`make views`, described in
doc/integration.rst), runs the own checks (model, X check on the RTL and on
the views' netlist, coefficient path, cell count, floorplan, withdrawn macro,
scan shift on the final netlist, clock report) and then the sign-off command
on every group, mode and corner. It takes hours and runs outside CI. When the
`gds` step fails, the steps that need the layout are reported as failed
without running. The design is one level, so there is no flat-timing script.

`make vectors` rewrites the vector sets from the reference model. Each flow
stage is a make target (`place`, `cts`, `global-route`, `detail-route`,
`final`, `gds`), and a stage reruns only when the content of its inputs or
the value of a setting that it reads changes. `build/` is a local folder or
link and is never committed.

## Tools

The project needs the `signoff` command (version 1.6), which is the project's
sign-off, together with OpenROAD, OpenROAD-flow-scripts (at `$FLOW_HOME`),
Yosys 0.69 with read_slang, Verilator 5, Icarus Verilog, KLayout with its
Python module (for the GDS and the layout picture), Python 3 with docutils
for the documents, and the sky130A PDK at `$PDK_ROOT`.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | Function, schedule, memories, clocks, resets, floorplan, budgets and transition limits |
| doc/interface.rst | Ports, streams, ring frames, registers and request conflicts |
| doc/design_review.rst | Review findings and the tests that cover them |
| doc/integration.rst | Notes for chip integration and the hand-off views |
| doc/verification.rst | Reference model, vectors, testbench, own checks, faults and known weaknesses |
| runs/ | Run table and records |
