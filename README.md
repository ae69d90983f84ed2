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

![Final block of run 25, cells by unit](runs/pictures/run25_units.png)

The picture shows the final block of run 25, drawn by
scripts/layout_picture.py from its final database with the fill left out:
coefficient stores in the north row, history stores in the south row, the
stream inputs on the west edge and the residual outputs on the east edge,
with the cells coloured by unit.

## Targets and results

The table compares the specification's targets with the figures of run 25
(section Status): the layout of commit 3e33baf, checked by the sign-off
command at commit 2591ab7, unless another source is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Residuals against the reference model | bit-identical | bit-identical in all 15 bench items | sign-off bench check |
| Cycles per sample period, four lines at full rate | 72 | 72 (the bench drives exactly full rate, no stall) | sign-off goals |
| Residual latency, aligned lines | 1,100 cycles | 1,061 | sign-off goals |
| Coefficient address to accumulator | 7 cycles | 7 | `make check-coef-path` |
| Core clock 12.580 ns, ss 1.60 V 100 C, OCV, 0.38 ns uncertainty | WNS >= 0 | +0.053 ns | sign-off slack |
| Hold, every corner | >= 0 | +0.070 ns | sign-off slack |
| Port registers against the mean clock arrival | 500 ps | 0.442 ns at ss (0.229 ns at tt) | `make report-clocks` |
| Clock-pin slew at tt | 150 ps | 0.134 ns | `make report-clocks` |
| Transition limits (specification 7.3) | 1.25 ns data, 0.30 ns clock, 0.5 ns SRAM address | no pin over at any corner, no driver over capacitance | sign-off electrical |
| Die area (outline at 48%) | at most 2,634,000 um2 | 2,620,938 um2 (1,908.08 x 1,373.60 um) | sign-off goals |
| Starting utilization | 48% | 48.18% | `make check-floorplan` |
| Band and channel density at placement | within 10 points | band 59.9%, channels 52.6% | `make check-floorplan` |
| Read register to SRAM data pin (review R10) | about 100 um | 32 um | `make check-floorplan` |
| Global routing | no overflow | 0 | global-route stage |
| Detailed routing | no violation | 0 violations, 0 shorts, 0 opens; 0 markers inside the SRAM edge windows | sign-off routing, `make check-sram-drc` |
| Antennas | no violation | 0 nets | sign-off antenna |
| DRC and LVS | clean | clean (0 markers, 0 shorts, 0 opens) | sign-off drc, lvs |
| Cells | about 39,000 | 38,183 logic cells (40,830 with buffers and ties) | sign-off size |
| Static IR drop per rail | 3% | 0.0096% (the grid fed over all its top straps, the command's default) | sign-off ir |
| Power at the workload, tt | none given | 130.8 mW | sign-off power |
| 32x512 macro instances or views | none | none in the build | `make check-withdrawn-sram` |

## Status

The block is signed off at commit 256909a. Run 26, `FLOW_THREADS=11
JOBS=11 make signoff` on a clean clone of 256909a in a folder of its own,
with the locked limits beside it as CI has them and an empty build folder,
run without interruption (2 h 41 min), ended `13 passed, 0 failed`, and the
sign-off command printed

    SIGNOFF PASS parowan_ec: 31 passed; not applicable: frozen, rebuilt, levels

in both modes at every corner, at the 48% outline. Its final netlist and
DEF are identical to run 25's (paths aside), and every figure that the
command records equals run 25's. Commits after 256909a change documents
only.

Run 25 is run 24's folder (a clean clone of 79a40b4 with an empty build
folder), moved forward with `git pull`; each `make` call reran only the
stages whose inputs' content had changed. It gave the figures of the table
above (the layout of 3e33baf's ECO stage), runs/signoff.csv (written by
`signoff run signoff/parowan_ec.toml --record` at 2591ab7) and the picture.
Runs 25 and 26 are recorded in "Run 25 and Its Probe: the ECO Stage on Run
24's Route" (runs/).

Closed: specification, interface and review table; the reference model and
its vector sets; the full-size RTL, frozen at commit e20ccf6; the
self-checking testbench, with coverage and mutants in CI; the constraints
of both modes, with the transition limits derived in the specification
(section 7.3); the crossing entries; the flow from synthesis to GDS with
scan, clock trees, repairs, antenna repair, fill and an ECO stage on the
routed database, and the hand-off views, read back under an empty top
level at every corner; the own checks, each seen to fail on a planted fault
in the sign-off command's faults check (9 of 9 in run 25); the integration
notes; routing, antennas, DRC, LVS, setup, hold and the transition and
capacitance limits. The SRAM abstract takes its met4 obstruction in the
pin bands from the macro's GDS (specification 6.6), and `make
check-sram-drc` runs the kit's back-end rules along the SRAM pin edges with
the SRAMs' own GDS (0 markers inside its windows on run 25's layout). The
ECO stage extracts at the sign-off command's rules (the kit's maximum rules
at ss and minimum rules at ff, with the cut resistances of its technology
LEF), repairs setup by sizing only, puts chains of repeaters along routes
that run far longer than their pins' spread and along failing paths,
keeps the old routes' guides where a new pin lies near them, and repairs
again in up to two rounds after the first pass; its antenna rounds put a
diode or a buffer beside every pin over a rule on the routed wires.

Open:
- Not in signoff/pending: CI takes 20 to 31 minutes of steps on an idle
  machine and 22 to 39 on a loaded one, mostly the global placer's
  timing-driven repair and rebuffering ("Run 19 and Its Probes: Sign-off
  Misses at Their Cause", section 1); the last
  landed CI run took 1,298 s.
- Setup at ss has +0.053 ns of margin on the ring_clk to clk crossing
  into `gen_memory[1].coef_port/write_data[16]`, whose route leaves the
  channel between the coefficient stores of lines 2 and 3 at the north
  edge and runs round the north and east margins of the die into the band
  ("Run 25 and Its Probe: the ECO Stage on Run 24's Route", section 1).
  The congestion of that channel behind the global route's detour was not
  read, and the floorplan was not changed for it.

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
scan shift on the final netlist, back-end rules along the SRAM pin edges,
clock report) and then the sign-off command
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
