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

The layout picture is added with the first placed run (see Status).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run that produced it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Residuals against the reference model | bit-identical | bit-identical, 9 bench runs | bench, commit in Status |
| Cycles per sample period, four lines at full rate | 72 | 72 (the bench drives exactly full rate) | bench `test=workload` |
| Residual latency, aligned lines | 1,100 cycles | 1,060 | bench `test=latency` |
| Coefficient address to accumulator | 7 cycles | 7 (by design) | `make check-coef-path` |
| Core clock, ss 1.60 V 100 C with OCV | 12.580 ns | not yet placed | |
| Starting utilization | 48% | not yet placed | |
| Static IR drop per rail | 3% | not run | |
| 32x512 macro instances or views | none | not yet checked | `make check-withdrawn-sram` |

## Status

Open: the design is not signed off. Sign-off has been run on the RTL
functions only (lock, design, bench, coverage, mutants).

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self-checks, the sign-off command's function
checks (bench, coverage, mutants), the project's own RTL checks, the flow
through placement with its floorplan checks, and the sign-off command's early
constraint check on the placed database. It ends with a line
`N passed, N failed`.

`make signoff` runs the whole sign-off. `make vectors` rewrites the vector
sets from the reference model.

## Tools

The project needs the `signoff` command (version 1.6), which is the project's
sign-off, together with OpenROAD, OpenROAD-flow-scripts (at `$FLOW_HOME`),
Yosys 0.69 with read_slang, Verilator 5, Icarus Verilog, Python 3 and the
sky130A PDK at `$PDK_ROOT`. `build/` is a local folder or link and is never
committed.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | Function, schedule, memories, clocks, resets, floorplan and budgets |
| doc/interface.rst | Ports, streams, ring frames, registers and request conflicts |
| doc/design_review.rst | Review findings and the tests that cover them |
| doc/integration.rst | Notes for chip integration |
| runs/ | Run table and records |
