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

![Placed block of run 19, cells by unit](runs/pictures/run19_units.png)

The picture shows the placed block of the release run (run 19), drawn by
scripts/layout_picture.py from its detailed-placement database: coefficient
stores in the north row, history stores in the south row, the stream inputs
on the west edge and the residual outputs on the east edge, with the cells
coloured by unit.

## Targets and results

The table compares the specification's targets with the figures of run 19,
`make signoff` on a clean clone of commit 0f41d2b (section Status),
unless another source is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Residuals against the reference model | bit-identical | bit-identical in all 15 bench items | sign-off bench check |
| Cycles per sample period, four lines at full rate | 72 | 72 (the bench drives exactly full rate, no stall) | sign-off goals |
| Residual latency, aligned lines | 1,100 cycles | 1,061 | sign-off goals |
| Coefficient address to accumulator | 7 cycles | 7 | `make check-coef-path` |
| Core clock 12.580 ns, ss 1.60 V 100 C, OCV, 0.38 ns uncertainty | WNS >= 0 | -1.002 ns on 2 of 21,955 endpoints (a ring-to-core crossing bounded to 6 ns) | sign-off slack |
| Hold, every corner | >= 0 | +0.041 ns | sign-off slack |
| Port registers against the mean clock arrival | 500 ps | 0.178 ns at ss | `make report-clocks` |
| Clock-pin slew at tt | 150 ps | 0.141 ns | `make report-clocks` |
| Transition limits (specification 7.3) | 1.25 ns data, 0.30 ns clock, 0.5 ns SRAM address | 385 pins over at ss, 4 drivers over capacitance; clock nets within | sign-off electrical |
| Die area (outline at 48%) | at most 2,634,000 um2 | 2,620,938 um2 (1,908.08 x 1,373.60 um) | sign-off goals |
| Starting utilization | 48% | 48.18% | `make check-floorplan` |
| Band and channel density at placement | within 10 points | band 59.9%, channels 52.6% | `make check-floorplan` |
| Read register to SRAM data pin (review R10) | about 100 um | 31 um | `make check-floorplan` |
| Global routing | no overflow | 0 | global-route stage |
| Detailed routing | no violation | 122 after 10 iterations; at sign-off 120 met4 and 1 met3 spacing, 1 met1 short | sign-off routing |
| Antennas | no violation | 94 nets | sign-off antenna |
| DRC and LVS | clean | 1 m3.2 and 16 m4.2 markers; 1 short | sign-off drc, lvs |
| Cells | about 39,000 | 38,202 logic cells (40,830 with buffers and ties) | `make check-cells` |
| Static IR drop per rail | 3% | 0.01% (the grid fed over all its top straps, the command's default) | sign-off ir |
| Power at the workload, tt | none given | 130.6 mW | sign-off power |
| 32x512 macro instances or views | none | none in the build | `make check-withdrawn-sram` |

## Status

The design is not signed off. Run 19 is `FLOW_THREADS=11 JOBS=11 make
signoff` on a clean clone of commit 0f41d2b, in a folder of its own with the
locked limits beside it, recorded in runs/09-closure.rst. Its global route
was run on commit 8e62639 and again on 88a9ea8, and its detailed route on
0f41d2b, each time in the same clone moved forward, where make reran only
the stages whose inputs had changed (section 4 and 5 of the record). The
stages are repeatable at a fixed thread count, so the layout is the one
that a clean run of 0f41d2b gives. `make signoff` ended `10 passed, 2
failed` (views and signoff), and the sign-off command printed

    SIGNOFF FAIL parowan_ec (not signed off): 24 passed; failed: record; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels

The record item failed only because runs/signoff.csv still held run 18's
figures. `signoff run --record` on the same build wrote the file, which is
committed as written, and the release run (below) compares against it.

Closed: specification, interface and review table; the reference model and
its vector sets; the full-size RTL, frozen at commit e20ccf6; the
self-checking testbench, with coverage and mutants in CI; the constraints
of both modes, with the transition limits derived in the specification
(section 7.3); the crossing entries; the flow from synthesis to GDS with
scan, clock trees, repairs, antenna repair and fill, and the hand-off views,
read back under an empty top level at every corner; the own checks, each
seen to fail on a planted fault in every sign-off run (8 of 8); the
integration notes. Against run 16 the floorplan now sets each SRAM's data
edge 0.345 um back from the routing grid, which took the router's NS Metal
markers from 569 to 0, and carries rows in strips beyond the macro rows for
the ties of the unused port-1 inputs and their diodes, so that the global
route's antenna repair runs through. Hold passes at every corner, and the
cells after clock-tree repair fell from 653,708 to 595,248 um2.

Open, each listed in signoff/pending with its figure and cause:
- Routing, DRC and LVS: the detailed router stalls at about 120 met4
  spacing markers between its wires and the SRAMs' own shapes at their data
  edges, and ends after ten iterations; the sign-off DRC finds 16 of them as
  m4.2 and one m3.2, and one met1 short to VPWR is LVS's one short.
- Antennas: 94 nets. The detailed route's antenna round is skipped while
  routing violations are left.
- Electrical and setup: 385 pins over the slew limit and setup at -1.002 ns
  on a ring-to-core crossing, on nets that the global route's last antenna
  rounds rerouted the long way round, over the north margin and the east
  edge.
- The views check: the power grid lays an extra strap pair in each strip,
  which the abstract gives only as partial pins.
- Not in signoff/pending: CI takes 34 minutes of steps, over its 20-minute
  aim, mostly the global placer's timing-driven repair and rebuffering
  (record 09, section 1).

None of the open classes has had three well-founded attempts yet, so each
stays open as work, not as an accepted miss.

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
signoff/pending is reported as open. On a clean clone of commit 88a9ea8 (the last commit that changes the
flow before placement is a25c069), with an empty HOME and 3 flow threads
beside an 11-thread run, it gave `10 passed, 0 failed`, its steps taking 34
minutes, 26 of them in the flow through detailed placement. CI is therefore
over its 20-minute aim.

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
