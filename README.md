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

<img src="runs/pictures/run32_units.png" alt="Final block of run 32, cells by unit" width="600">

The picture shows the final block of run 32, the release run of release
1.2, drawn by scripts/layout_picture.py from its final database with the
fill left out: coefficient stores in the north row, history stores in the
south row, the stream inputs on the west edge and the residual outputs on
the east edge, with the cells coloured by unit.

## Targets and results

The table compares the specification's targets with the figures of run 32,
the release run of release 1.2 (section Releases), unless another source is
named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Residuals against the reference model | bit-identical | bit-identical in all 16 bench items, 12 runs | sign-off bench check |
| Cycles per sample period, four lines at full rate | 72 | 72 (the bench drives exactly full rate, no stall) | sign-off goals |
| Residual latency, aligned lines | 1,100 cycles | 1,061 | sign-off goals |
| Coefficient address to accumulator | 7 cycles | 7 | `make check-coef-path` |
| Core clock 12.580 ns, ss 1.60 V 100 C, OCV, 0.38 ns uncertainty | WNS >= 0 | +0.185 ns | sign-off slack |
| Hold, every corner | >= 0 | +0.056 ns | sign-off slack |
| Port registers against the mean clock arrival | 500 ps | 0.267 ns at ss (0.131 ns at tt) | `make report-clocks` |
| Clock-pin slew at tt | 150 ps | 0.125 ns | `make report-clocks` |
| Transition limits (specification 7.3) | 1.25 ns data, 0.5 ns SRAM address | no pin over at any corner (worst 1.232 ns at ss), no driver over capacitance | sign-off electrical |
| Clock-path slew at every pin of the clock trees (specification 7.3) | 0.30 ns | `clk` 0.274 ns at ss, 0.177 ns at tt, 0.134 ns at ff; `ring_clk` 0.195 ns at ss; no pin over | `make report-clocks` |
| Die area (outline at 48%) | at most 2,634,000 um2 | 2,624,100 um2 (1,910.38 x 1,373.60 um) | sign-off goals |
| Starting utilization | 48% | 48.17% | `make check-floorplan` |
| Band and channel density at placement | within 10 points | band 60.0%, channels 52.5% | `make check-floorplan` |
| Read register to SRAM data pin (review R10) | about 100 um | 34 um | `make check-floorplan` |
| Global routing | no overflow | 0 | global-route stage |
| Detailed routing | no violation | 0 violations, 0 shorts, 0 opens; 0 markers inside the SRAM edge windows | sign-off routing, `make check-sram-drc` |
| Antennas | no violation | 0 nets | sign-off antenna |
| DRC and LVS | clean | clean (0 markers, 0 shorts, 0 opens) | sign-off drc, lvs |
| Cells | about 39,000 | 38,404 logic cells (41,078 with buffers and ties) | sign-off size |
| Static IR drop per rail | 3% | 0.0118% (the grid fed over all its top straps, the command's default) | sign-off ir |
| Power at the workload, tt | none given | 132.6 mW | sign-off power |
| 32x512 macro instances or views | none | none in the build | `make check-withdrawn-sram` |

## Releases

### Release 1.2

Release 1.2 is the signed-off block. Run 32b, `make signoff` on its
layout, printed `SIGNOFF PASS` and passed every own script of a target,
and `signoff run signoff/parowan_ec.toml --release` on the same build
printed `SIGNOFF PASS` as well. The one row in signoff/pending is the
detour check of the route before the ECO stage (below), which is not a
target of the specification. The layout, RTL, constraints and flow are
those of commit e2fe60b, and the commits after it change documents, run
records and runs/signoff.csv only.

Release 1.2 changes release 1.1's RTL in one place. The scheduler takes a
coefficient command's tap and data into `clk` registers when it grants the
command, as it already took the line, so the `ring_clk` to `clk` crossing
ends beside the ring bridge and the wires on to the four coefficient stores
are `clk` paths. The command reaches the store in the same cycle as before.
The flow splits every clock net that an estimate with doubled wire lengths
reads over 0.28 ns at ss onto a copy of its driver at the clock tree, and
the ECO stage puts a clkbuf_16 in the middle of the route of each clock net
that its extraction still reads over 0.28 ns.

Run 32 is `make signoff` with the Makefile's settings (8 flow threads, 8
jobs) on a clean clone of e2fe60b in a folder of its own, with the locked
limits beside it as CI has them and an empty build folder. It ran in
2 h 17 min and ended `13 passed, 1 failed`, with detours-route open on its
pending row and the sign-off command failing its record item alone: 2,146
excepted endpoints against the 2,426 recorded for release 1.1, because the
crossing now ends at the command registers. `signoff run
signoff/parowan_ec.toml --record` on that build wrote runs/signoff.csv
(commit d22fe98). Run 32b is `make signoff` typed again in the same clone
moved forward to d22fe98. It rebuilt no stage and ended `14 passed, 0
failed`, with detours-route open, and

    SIGNOFF PASS parowan_ec: 31 passed; not applicable: frozen, rebuilt, levels

and `--release` on the same build printed the same line. Both are recorded
in "Run 32: the Command Registers and the Clock Trees" (runs/).

Closed since release 1.1:
- Clock-path slew inside both clock trees: no pin over 0.30 ns at any
  corner in either mode (0.274 ns in `clk` and 0.195 ns in `ring_clk` at
  ss), against 249 and 11 pins over at ss on release 1.1's layout.
- The ring-to-core crossing into the coefficient ports, which held release
  1.1's setup to +0.053 ns and ran through repeaters round the die margins,
  now ends at the scheduler's command registers. Setup is +0.185 ns, on
  another crossing path into the scheduler.
- Detours of the final route: none (1 in release 1.1).
- A transmit stream far ahead of its receive stream could stop both streams
  for good: the held word blocked the other lines' words, and a receive
  source that waited for one of them never went on. The interface now
  limits each line's transmit lead to 192 samples and its lag to 16
  samples, enabled or disabled, and the specification derives the lead
  from the history (section 4.1). The testbench's pairing run
  (`test=pairing`) keeps its sources on both limits, with a fixed-order
  receive source that waits for each pair, from reset and in steady state,
  lines enabled and disabled; with `+lead=300`, the old case, it stops and
  fails.
- `make report-clocks` holds every pin of each clock's network (ports,
  buffers, gates, muxes and sink clock pins) to the SDC's clock-path limit
  in both modes at every corner, and fails on a pin over. Its faults run at
  ff (`clock_port_buffer_weak`, `clock_leaf_weak`).
- The specification, interface and integration notes now say when a
  line-block starts, how long a coefficient command waits (about 800
  cycles at full rate, unbounded above it), how late the residuals of a
  lagging transmit stream can be while it catches up (up to 2,219 cycles,
  specification section 3.2), that `core_reset` does not mark the first
  start, how a ring reset after the configuration acts, and that a reset
  release can take one more synchronizer edge (ring words from the third or
  fourth edge, `rst_n` high for at least 250 ns).

Open:
- Detours of the detailed route before the ECO stage: 3 nets run longer
  than three times their pins' spread plus 500 um (review finding F10),
  the one row in signoff/pending. It is a check of the route, not a target
  of the specification, and the ECO stage's repeaters leave no such net in
  the final route.
- The clock faults of `make report-clocks` run at ff, although the trees
  now meet the limit at every corner.
- The met5 grid on one pitch (`STRAP_GRID = pitch`) is an option with no
  passing `make signoff` run (run 28), and CI takes longer than its
  20-minute aim.

Patches in runs/patches, with the commit that each applies to:
- runs/patches/run30_clock_split_eco_repeaters.patch (697ec45): run 30's
  clock-tree split and ECO clock repeaters, in the flow since e2fe60b.
- runs/patches/probe30b_grt_clock_split.patch (bbfe86f): a second split
  at the global route, which did not converge.
- runs/patches/probe29c_clock_split_beside.patch (df4cce4) and
  runs/patches/probe29a_clock_branch_clones.patch (b623a6e): the clock
  probes of run 29's record.

Release notes:
- The die is 2.30 um wider (1,910.38 um), because the flow sizes the core
  from the synthesized cell area and the command registers add to it. The
  SRAMs, the west and north pins and the supply straps' heights are those
  of release 1.1, and the east pins moved with the east edge.
- The hand-off views, the integration notes' port timing, power and IR
  figures and the layout picture are run 32's.

### Release 1.1

Release 1.1's layout, RTL, constraints and flow are those of commit
256909a; the commits after it change documents only.
Run 27, the release run, is `make signoff` with the Makefile's own settings
(8 flow threads, 8 jobs) on a clean clone of commit 163200a in a folder of
its own, with the locked limits beside it as CI has them and an empty build
folder. It ran without interruption in 2 h 46 min and ended `13 passed, 0 failed`, with

    SIGNOFF PASS parowan_ec: 31 passed; not applicable: frozen, rebuilt, levels

and `signoff run signoff/parowan_ec.toml --release` on the same build printed

    SIGNOFF PASS parowan_ec: 31 passed; not applicable: frozen, rebuilt, levels

The release commit differs from 163200a only in the README, the run records,
the picture and the integration notes. Run 27 is recorded in "Run 27: the
Release Run of Release 1.1" (runs/).

Release 1.1 contains the RTL (frozen at e20ccf6), the reference model and
its vector sets, the self-checking testbench, the constraints of both
modes, the flow from synthesis to GDS with its ECO stage on the routed
database, the hand-off views that `make views` writes from the build (GDS,
LEF, Liberty at ss, tt and ff, netlist, SPEF, SDC), the own checks with
their planted faults, the sign-off configuration and the documents. No view
is committed.

Passed on the layout of release 1.1: the sign-off command (`SIGNOFF PASS`
above), with routing, antennas, DRC, LVS, setup, hold, transition and
capacitance at every corner in both modes, and the own checks of that time,
each seen to fail on its planted fault (9 of 9 in run 27); signoff/pending
was empty. The clock report of that time read only the register and SRAM
clock pins. The present report, run on the same layout (run 29b), finds the
clock-path slew inside both trees over 0.30 ns (`clk` 0.684 ns at ss with
249 pins over and 0.412 ns at tt with 25, `ring_clk` 0.313 ns at ss with
11), so release 1.1 is not signed off.

Open at release 1.1:
- Setup at ss has +0.053 ns of margin, on the ring_clk to clk crossing
  into `gen_memory[1].coef_port/write_data[16]`. Its route leaves the
  channel between the coefficient stores of lines 2 and 3 at the north
  edge and runs round the north and east margins of the die into the band,
  through repeaters that the ECO stage adds. The detailed route before the
  ECO stage fails setup on four such endpoints and holds ten nets routed
  more than three times their pins' spread.
- CI's steps took longer than the 20-minute aim (1,517 s in the last
  landed CI run then), mostly in the global placer's timing-driven repair.

Release notes:
- The sign-off command prints `SIGNOFF PASS` on its layout (run 27,
  `--release`) and the own checks of that time pass; on release 1.0 it
  printed `SIGNOFF FAIL`.
- The ECO stage repairs setup by sizing only, puts repeaters on long
  routes and on failing paths, and keeps old routes' guides near new pins.
- The SRAM abstract's met4 obstruction in the pin bands comes from the
  macro's GDS; `make check-sram-drc` checks the pin edges with the
  SRAMs' own GDS.
- The integration notes' port timing, power and IR figures are run 27's.

### Release 1.0

On release 1.0 (run 19, layout of commit 0f41d2b), `signoff run
signoff/parowan_ec.toml --release` printed `SIGNOFF FAIL`,
with routing, antennas, DRC, LVS, setup and slew open. It is recorded in
"Run 19 and Its Probes: Sign-off Misses at Their Cause".

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self-checks, the sign-off command's function
checks (bench, coverage, mutants), the project's own RTL checks, the flow
through detailed placement with its floorplan checks, and the sign-off
command's early constraint check on the placed database. It ends with a line
`N passed, N failed`, and a step whose only failures are listed in
signoff/pending is reported as open. The last landed CI run took 1,477 s,
longer than the 20-minute aim, and earlier CI times are listed in the run
table (runs/).

    make signoff

rebuilds the layout from the RTL through the clock tree, routing and GDS,
writes the hand-off views and reads them back (`make views`, described in
doc/integration.rst), runs the own checks (model, X check on the RTL and on
the views' netlist, coefficient path, cell count, floorplan, withdrawn macro,
scan shift on the final netlist, back-end rules along the SRAM pin edges,
detours on the detailed and final routes, clock report with the slew at
every clock-network pin) and then the sign-off command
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
