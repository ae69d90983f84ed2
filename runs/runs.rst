.. ===========================================================================
.. runs.rst  Table of implementation runs
.. ===========================================================================

=====================
Parowan-EC Run Table
=====================

Every run that decided something is listed below, with a record of its own.
Slack is setup at ss_100C_1v60 and hold at ff_n40C_1v95 in functional mode,
with 5% OCV and the specification's uncertainty. A dash marks a figure that
the run's stage does not produce.

=====  =============================  =================  ========  ==========  ========  ========  =====  ================
Run    Change                         Stage reached      WNS ns    TNS ns      Hold ns   Overflow  DRC    Std-cell area
=====  =============================  =================  ========  ==========  ========  ========  =====  ================
01a    ABC delay mapping, -noabc      synthesis          -         -           -         -         -      576,000 um2
01b    stock adder map                synthesis          -4.61     -4,660      -         -         -      488,000 um2
01c    stock adder map, -booth        synthesis          -6.02     -4,771      -         -         -      494,000 um2
02     01a netlist placed             resize             +1.135    0           +0.049    -         -      713,340 um2
03     read-register fences           resize (diverged)  +0.433    0           +0.140    -         -      575,707 um2
04     no fences, density 0.65        detailed place     +0.188    0           +0.049    -         -      617,370 um2
05     trees, SRAMs on leaves         global route       +0.109    0           +0.053    14,423    -      637,678 um2
06a    soft blockages 160/160         global route       +0.520    0           +0.047    19,732    -      660,550 um2
06b    soft blockages 260/260         global route       +0.271    0           +0.045    12,984    -      651,634 um2
06c    soft blockages 100/0           detailed place     +0.303    0           +0.048    -         -      623,105 um2
06d    per row, 100/0 and 260/260     global route       +0.391    0           +0.046    -         -      661,795 um2
07a    124 um channels, density 0.70  detailed place     +0.583    0           -0.004    -         -      601,905 um2
07b    density 0.62, soft gap         clock-tree repair  +0.089    0           +0.044    8,100 p   -      666,779 um2
07c    centre fence, no gap rows      detailed place     +0.053    0           +0.050    17,559 p  -      632,900 um2
08     centre and east fences         clock-tree repair  +0.479    0           +0.047    50,112 p  -      693,185 um2
09     07b with scan strips           global route       +0.094    0           +0.052    6,577     -      657,446 um2
10     09, units moved into band      detailed place     -0.701    -1.518      +0.050    48,624 p  -      633,108 um2
11     09, coef_path into band        detailed place     +0.051    0           +0.050    10,275 p  -      627,237 um2
12     138 um channels, 12 um gap     global route       +0.169    0           +0.050    1,218     -      622,319 um2
12a    12, router adjustments         global route       -         -           -         0 p       -      -
13     12a in the flow, clean clone   global route       +0.096    0           +0.051    9         -      653,708 um2
14     met4 open, margin nets kept    GDS                -0.049    -0.049      -0.012    0         640    653,708 um2
15     14 from the tree, SRAM clocks  sign-off           +0.123    0           -0.048    0         623    653,708 um2
16     clean clone of be8ba5b         sign-off           +0.123    0           -0.048    0         623    653,708 um2
17     16 with the ECO stage          final              -3.156    -73.124     -0.030    -         198    653,708 um2
18     16 with the patch stage        sign-off           +0.123    0           -0.048    0         54     653,708 um2
19a    limits of 7.3, run 16's scan   global place       +0.191    0           -0.004    -         -      555,421 um2
19b    strips, ties, new limits       global route       +0.169    0           +0.114    0         -      594,553 um2
19c    run 19 at 8e62639              global route       -1.827    -3.652      +0.077    0         -      595,248 um2
19d    19c, repair after antennas     detailed route     -0.581    -0.581      +0.026    0         122    595,248 um2
19     19d, route ends after ten      sign-off           -1.002    -1.017      +0.041    0         122    595,248 um2
20a    19d, rows on met3 tracks       detailed route     -         -           -         -         107    -
20b    20a with edge blockages        detailed route     -         -           -         -         141    -
20     clean clone, ECO stage         sign-off           -0.707    -1.156      +0.043    0         35     596,867 um2
21a    20's route, incremental ECO    ECO (crashed)      +0.072    0           +0.051    -         35     -
21b    21a, two antenna rounds        ECO probe          -         -           -         -         70     -
21c    whole ECO in one session       ECO (stopped)      +0.072    0           +0.051    -         35     -
21d    21b, marker round              ECO probe          -         -           -         -         33     -
21e    21a, rounds in own sessions    ECO probe          +0.060    0           +0.053    -         35     -
21     clean clone, ECO rounds        sign-off           -1.216    -2.880      +0.045    0         35     596,867 um2
21g    21 with old guides kept        ECO probe          +0.077    0           +0.049    -         35     -
22     21 moved forward, old guides   sign-off           -0.182    -0.407      +0.043    0         35     596,867 um2
23a    22, sign-off rules, repeaters  ECO probe          -0.193    -0.193      +0.062    -         35     -
23b    23a, one repair round          ECO probe          +0.047    0           +0.062    -         35     -
23c    fd2065b's whole ECO stage      ECO probe          +0.058    0           +0.062    -         35     -
23     clean clone of fd2065b         sign-off           +0.058    0           +0.062    0         35     596,867 um2
24a    23's route, GDS-derived SRAM   DRC probe          -         -           -         -         0      -
       abstract
24     clean clone of 79a40b4         ECO (stopped)      -         -           -         0         0      596,867 um2
24b    24's ECO databases read        timing probe       -1.985    -           -0.136    -         -      -
25     24's route, ECO of 3e33baf     sign-off           +0.053    0           +0.070    0         0      596,867 um2
26     clean clone of 256909a         sign-off           +0.053    0           +0.070    0         0      596,867 um2
27     release run, 163200a           release sign-off   +0.053    0           +0.070    0         0      596,867 um2
27a    26's databases read again      global route       +0.208    0           +0.023    0         -      -
27b    27a, channel mouths blocked    global route       -         -           -         43        -      -
27c    27a, diodes only               global route       -1.050    -           +0.065    0         -      -
27d    26's taps, met5 on one pitch   power grid         -         -           -         -         -      -
27e    27a, all met2 in the channels  global route       -         -           -         0         -      -
28     clean clone, pitch grid        sign-off (fail)    +0.089    0           +0.100    0         0      -
29     clean clone of b623a6e         sign-off           +0.053    0           +0.070    0         0      596,867 um2
29a    29's placement, branch clones  clock tree         -         -           -         -         -      -
29b    29 moved forward to df4cce4    sign-off           +0.053    0           +0.070    0         0      596,867 um2
29c    29, clones beside, clkbuf_16   clock-tree repair  +0.433    0           +0.116    -         -      598,823 um2
       repeaters
30a    29's placement, split on a     clock tree         -         -           -         -         -      -
       doubled-length estimate
30b    30a's V5, split again at the   global route       -         -           -         -         -      -
       global route
30c    29c's route, ECO clock         ECO probe          +0.129    0           +0.052    -         -      -
       repeaters
30     clean clone of bbfe86f,        sign-off (fail)    -0.619    -0.945      +0.051    0         0      601,461 um2
       ECO of 2eb1ea3
30d    30's route, four repair        ECO probe          -0.688    -1.014      +0.051    -         -      -
       rounds
32     clean clone of e2fe60b,        sign-off           +0.185    0           +0.056    0         0      601,478 um2
       command registers, 30's flow
=====  =============================  =================  ========  ==========  ========  ========  =====  ================

Synthesis slack is taken with ideal clocks and unsized cells. Placement slack
uses placement parasitics and ideal clocks. From run 05 on, slack is taken
after clock-tree repair with propagated clocks and placement parasitics, and
overflow is the sum over the tiles of the failed global route. An overflow
marked p comes from a global-route probe on the detailed placement (30
congestion iterations, congestion allowed, clock nets not yet built). Run
07a's slack is at global placement, where it failed. Runs 03 to 18 are on
the pipelined RTL of commit e20ccf6. Runs 05 and 06 are recorded in
04-clock-tree-and-global-route.rst, runs 07 to 12 in 05-wide-channels.rst,
runs 12a to 15 in 06-routing.rst, and runs 16 to 18 in
07-clean-run-and-eco.rst.
Run 12's slack is at detailed placement and its overflow is that of its
full global-route stage. The slack of runs 14 to 18 is the final stage's
report on the platform's nominal extraction, their DRC count the detailed
router's markers after eight iterations (run 17: after the ECO stage's ten
more; run 18: left after the patches), and their area that of the
clock-tree repair, which run 13 gave too. Run 19a's slack and area are at
global placement. Runs 19b to 19d give slack after clock-tree repair (19b)
or at the end of the global route, on its parasitics (19c, 19d), and the
area after clock-tree repair. Run 19's slack is the sign-off command's, on
its own extraction, and its DRC count the detailed router's markers. Runs 19a to 19 are recorded in
09-closure.rst, and the cell area of run 16 by cause in 08-cell-area.rst.
Runs 20a and 20b are detailed routes of run 19's global-route database with
the macros moved, eight iterations each. Run 20's slack is the sign-off
command's, its DRC count the router's markers after the ECO stage, and its
area that of the clock-tree repair. Runs 20a to 20 are recorded in
10-run20.rst. Runs 21a to 21e and 21g are ECO stages or rounds on run 20's routed database
(5_2_detail_route.odb): their slack is the ECO stage's, on its nominal
extraction, after the setup repair (21a, 21c) or at the end (21e, 21g), and
their DRC count the router's markers after the last round. Run 21f, a test
of the incremental global route on two nets, has no row. Run 21's and run 22's figures
are those of run 20's columns. Runs 21a to 22 are recorded in
11-run21.rst. Runs 23a to 23c are ECO stages or rounds on run 21's routed
database at 11 threads; their slack is the ECO stage's at the end, on its
extraction at the sign-off rules (the kit's maximum rules at ss and minimum
rules at ff, with cut resistances), and their DRC count the router's
markers after the last round. Run 23's figures are those of run 20's
columns. Runs 23a to 23 are recorded in "Run 23 and Its Probes: Sign-off
Extraction, Repeaters, Repair Rounds". Run 24a is the router's checker on run 23's routed
layout read with the SRAM abstract whose met4 obstruction in the pin bands
comes from the macro's GDS. Run 24's row gives the detailed route of its
second start (the stage's own markers and the global route's overflow).
Runs 24a and 24 are recorded in "Run 24 and Its Probes: SRAM Abstract from
Its GDS". Run 24b read run 24's first ECO database with the stage's
extraction; its slack is the worst setup and hold there. Run 25 ran the ECO
stage of 3e33baf and every step after it on run 24's detailed route; its
slack is the sign-off command's, its DRC count the router's markers after
the ECO stage, and its area that of the clock-tree repair; run 26's figures
are taken the same way. Runs 24b to 26 are recorded in "Run 25 and Its
Probe: the ECO Stage on Run 24's Route". Run 27, the release run of release 1.1 at the
Makefile's settings, is recorded in "Run 27: the Release Run of Release
1.1"; its figures are taken as run 26's. Runs 27a to 27e are probes beside it, recorded in
"Probes 27a to 27e: Channel Mouths, Detours and the met5 Pitch": run 27a
is run 26's global-route stage run again at 3 threads (its guides equal
run 26's), its slack that at the end of the stage; 27b placed again from
the floorplan and stopped in its first global route; 27c and 27e change
one thing in 27a's stage, and 27e stopped after the first global route. Runs
29 to 29c are recorded in "Run 29 and Its Probes: Stream Limits and Clock
Network Slew"; run 29's slack is the sign-off command's, and 29a changed only
the clock-tree stage. Run 28, ``make signoff`` with the met5 grid on one pitch at 6
threads, is recorded in the same record; its slack is the sign-off
command's. Runs 30a to 30d are recorded in "Run 30 and Its Probes: Clock
Trees and Their Slew": 30a ran the clock-tree stage alone, 30b stopped in
its global route's split rounds, the slack of 30c, 30 and 30d is the ECO
stage's at its end, and run 30's area is that of the clock-tree repair.
Run 32 is recorded in "Run 32: the Command Registers and the Clock Trees";
its slack is the sign-off command's and its area that of the clock-tree
repair.

CI Times
========

The test command ``make ci`` was timed on clean clones with an empty HOME and
3 flow threads. The following table lists those timings, in seconds of
steps. The last landed CI run took 1,477 s.

=========  ==========================  ========  ============================
Commit     Machine                     Steps s   Flow through detailed place
=========  ==========================  ========  ============================
8ba9d8a    no other flow run           1,208     global placement 651 s
7eaa9a2    no other flow run           1,849     global placement 1,015 s
6257689    beside run 21 (11 threads)  1,318     1,111 s
3f10746    beside an ECO run           1,553     -
fd2065b    beside run 23 (11 threads)  1,510     1,277 s
af2860a    beside run 24               2,161     -
1fe4563    beside run 28 (6 threads)   1,475     1,258 s
96cecb6    no other flow run           1,545     1,330 s
d22fe98    no other flow run           1,336     1,107 s
=========  ==========================  ========  ============================

Clean clones of a25c069, 88a9ea8 and c579c0c took 34 to 39 minutes of
steps, the one of 88a9ea8 beside an 11-thread run. Every timing above ended
``10 passed, 0 failed``. CI meets its 20-minute aim at best on an idle
machine, and not on every one.
