Runs
====

This folder holds the records of the layout and sign-off runs of uoc2. Each
run that decided something has a short record of its cause, fix and figures
in ``synthesis.rst``, ``placement.rst``, ``route.rst``, ``hold.rst``,
``power.rst``, ``eco.rst``, ``bench.rst`` or ``signoff.rst``,
and every placement and route run so far is listed in the table below. The
figures of the last whole sign-off run are in ``signoff.csv``.

Setup slack is read at the slow corner. Hold slack is read at the slow
corner for placement runs, which have ideal clocks, and at the fast corner
for route runs. Every figure carries the 5% derates of the constraints.
Placement figures use placement parasitics, route figures those of the
stage named (placement estimates after the tree, global route after global
routing, extraction at ``6_final``). Placed cells are counted without taps,
end caps and fill. A dash marks a figure that the run did not produce or
that was not recorded.

Placement runs 0 to 9 placed the twelve-row netlist, and runs 11 to 13 the
five-row netlist. Route passes A and B routed placements of the twelve-row
netlist, and pass C those of runs 12 (C1 to C5) and 13 (C6 onwards). Runs
H1 to H3 took the placement of run 13 through the tree and global routing
to study the hold buffers (``hold.rst``). Runs IR0 to IR3 placed and routed
the five-row netlist again on 4 threads with changed power grids
(``power.rst``). Run F1 is the A0 layout that ``make signoff`` built
from a clean checkout of commit 52bcc9c, with the grid of IR3 and the
electrical repair after routing (``route.rst``).

=======  ==========  ========  =========  ========  ========  ===  ==========  ======
run      stage       WNS (ps)  TNS (ps)   hold      overflow  DRC  area (um2)  cells
=======  ==========  ========  =========  ========  ========  ===  ==========  ======
0        3_place     -156.7    -8,800     --        --        --   --          98,318
1        3_place     -110.1    -31,500    --        --        --   --          100,233
2        3_place     -108.8    -51,500    --        --        --   --          98,641
3        3_place     -113.1    -59,600    --        --        --   --          96,929
4        3_place     +21.2     0          --        --        --   --          96,736
8        3_place     +20.9     0          --        --        --   --          98,901
9        3_place     +59.1     0          +8.3      --        --   --          98,032
11       3_place     +45.3     0          +8.3      --        --   11,499      79,979
12       3_place     +23.1     0          +9.8      --        --   --          80,470
13       3_place     +37.1     0          +7.9      --        --   11,466      79,834
A-cts1   4_cts       -47.6     -918       +10.0     --        --   15,369      --
A-cts2   4_cts       +2.2      0          +10.0     --        --   15,380      --
A-grt1   5_1_grt     --        --         --        --        --   --          --
A-grt2   5_1_grt     --        --         --        16,019    --   --          --
A-grt3   5_1_grt     --        --         --        392       --   --          --
A-grt4   5_1_grt     -94.4     -13,603    +10.1     120       --   15,824      --
A-grt5   5_1_grt     -69.6     -4,076     +10.1     99        --   15,852      --
A-route  5_route     --        --         --        --        10   15,852      --
A-final  6_final     -35.3     -1,351     +5.1      --        10   15,852      --
B-cts    4_cts       -4.6      -8.8       +10.0     --        --   15,352      --
B-grt    5_1_grt     -78.1     -6,537     +10.1     66        --   15,829      --
B-route  5_route     --        --         --        --        10   15,829      --
B-final  6_final     -38.1     -1,028     +6.4      --        10   15,829      --
C1       5_1_grt     -11.2     -11.2      +9.8      9         --   12,649      92,264
C2       5_1_grt     -10.1     -20.0      +9.4      6         --   12,765      94,053
C3       5_1_grt     --        --         --        4         --   --          --
C4       5_1_grt     --        --         --        1         --   --          --
C5       5_1_grt     --        --         --        2         --   --          --
C6       6_final     +13.6     0          +8.5      0         0    12,906      95,472
C7       5_1_grt     -4.4      -4.4       +10.1     1         --   12,585      93,601
C8       5_1_grt     +16.7     0          +10.2     1         --   12,560      92,814
C9       6_final     +2.8      0          +8.5      0         0    12,395      90,090
C10      6_final     +5.5      0          +10.1     0         0    12,385      89,701
C11      6_final     +15.9     0          +7.0      0         0    12,342      88,732
H1       5_1_grt     +15.7     0          +10.2     1         --   12,412      89,465
H2       5_1_grt     +18.8     0          +10.3     2         --   12,347      88,590
H3       5_1_grt     +13.2     0          +10.5     1         --   12,470      91,054
IR0      5_1_grt     +0.4      0          +9.9      1         --   12,407      89,899
IR1      5_1_grt     --        --         --        1         --   --          --
IR2      6_final     +10.4     0          +8.7      0         0    12,523      91,729
IR3      6_final     +14.4     0          +9.0      0         0    12,517      91,428
F1       6_final     +14.3     0          +9.0      0         0    12,518      91,434
B0-T4    6_final     -157.8    -5,222     +9.0      --        0    12,518      91,434
B0-T5    6_final     -230.5    -15,258    +9.5      --        0    12,518      91,434
B0-T7    6_final     -33.5     -118       +7.7      --        0    12,518      91,434
B0-T11   6_final     -28.8     -293       +8.7      --        0    12,518      91,434
B0-T13   6_final     -2.5      -2.5       +8.7      --        0    12,518      91,434
B0-T15   6_final     -2.2      -2.2       +8.8      --        0    12,518      91,434
B0-T16   6_final     -53.4     -128       +9.4      --        0    12,518      91,434
B0-T17   6_final     -2.2      -2.2       +8.7      --        0    12,518      91,434
B0-T18   6_final     -16.3     -32.6      +9.1      --        0    12,518      91,434
B0-T19   6_final     -4.5      -12.2      +8.9      --        0    12,518      91,434
B0-T20   6_final     -5.7      -9.1       +9.1      --        0    12,518      91,434
B0-T21   6_final     -8.4      -15.6      +9.3      --        0    12,518      91,434
B0-T22   6_final     -8.2      -49.9      +9.4      --        0    12,518      91,434
B0-T23   6_final     -23.7     -24.9      +9.0      --        0    12,518      91,434
B0-T24   6_final     -1.0      -1.0       +9.1      --        0    12,518      91,434
B0-T25   6_final     -14.3     -28.4      +9.2      --        0    12,518      91,434
B0-T26   6_final     -18.0     -18.0      +9.3      --        0    12,518      91,434
B0-T27   6_final     -3.7      -3.7       +9.3      --        0    12,518      91,434
B0-T28   6_final     +3.1      0          +9.2      --        0    12,518      91,434
T1       5_4_hold    +14.1     0          +12.2     --        0    --          --
T1b      6_final     +14.0     0          +10.3     --        0    12,292      87,777
G1-grt   5_1_grt     --        --         --        1         --   --          --
G1       6_final     +12.1     0          +10.2     0         0    12,447      90,861
G2       6_final     +16.1     0          +10.1     0         0    12,283      87,610
B0-T29   6_final     +6.8      0          -9.2      --        0    12,283      87,610
G3       6_final     +15.9     0          +10.1     0         0    12,286      87,666
B0-T30   6_final     +5.5      0          +10.1     --        0    12,286      87,666
M1       6_final     +10.3     0          +10.2     0         0    12,434      90,106
B0-T31   6_final     -223.6    --         +5.0      --        0    12,434      90,106
M2       6_final     +17.9     0          +10.1     0         0    12,301      88,883
B0-T35   6_final     -13.0     --         +10.1     --        0    12,301      88,883
M3       6_final     +15.9     0          +10.2     0         0    12,306      88,127
B0-T40   6_final     -57.1     --         +3.6      --        0    12,306      88,127
M4       6_final     +19.5     0          +7.0      0         0    12,415      89,993
M5       6_final     +17.2     0          +9.9      0         0    12,281      87,829
B0-T41   6_final     -236.1    -991.3     +5.4      --        0    12,281      87,829
M6       6_final     +15.5     0          +10.1     0         0    12,306      88,128
B0-T42   6_final     -58.7     -86.1      +3.7      --        0    12,306      88,128
B0-T43   6_final     -30.3     -231.0     +3.7      --        0    12,306      88,128
B0-T44   6_final     -25.9     -45.3      +2.5      --        0    12,306      88,128
B0-T45   6_final     -83.3     -93.4      +3.1      --        0    12,306      88,128
B0-T46   6_final     -18.4     -33.6      +3.0      --        0    12,306      88,128
B0-T47   6_final     -18.8     -38.6      +4.1      --        0    12,306      88,128
=======  ==========  ========  =========  ========  ========  ===  ==========  ======

A-grt1 stopped in pin access, and the timing of A-grt2 was unusable (see
``route.rst``). C1 to C5, C7 and C8 stopped at the overflow check of the
global route stage. The layouts of C6 to C10 have branched scan chains, and
C10 failed sign-off's electrical check (see ``route.rst``). H1 to H3
stopped at the same overflow check (see ``hold.rst``), and so did IR0 and
IR1. IR2 was set aside because its tree stage read scripts that were being
edited, and IR3 failed sign-off's electrical check on the slew of 8 pins
(see ``power.rst``). The DRC count is that of the router after detailed
routing. The B0 rows are metal-only edits of F1 from its spare cells
(``eco.rst``), which keep F1's cells and area; trials 1 to 3, 6, 8 to 10,
12 and 14 are given there only. B0-T15 is the B0 layout of release 1.0.
Trials 18 to 28 build the priority bit that replaced release 1.0's rule,
and B0-T28 is the B0 layout of release 1.1.

Runs T1 to G3 take out the hold buffers that the routed layout does not
need (``hold.rst``). T1 and T1b took F1's routed database through the new
hold trim stage alone, and G1 to G3 ran again from F1's placement. The
overflow of G1-grt was a marker that an earlier route had left in the
router's report, and the overflow check now reads only the last route's
markers. G3 is the A0 layout that ``make`` now builds, and B0-T29 and
B0-T30 are the B0 edits on G2 and G3 (``eco.rst``).

M1 to M6 lay out the RTL mended for the sequence-number wait and the reset
edges (``route.rst``). M4 was a trial in a build folder of its own and M5 a
trial of room for B0. M6, M3 with a buffer for the one clock pin over the
slew bound, is the A0 layout that ``make`` now builds. B0-T31 to B0-T47 plan
B0 again on them (``eco.rst``), and only the trials named in the table are
listed here. No B0 trial on them meets setup in the flow's report. B0-T46,
the B0 layout that ``make b0`` now builds, meets setup and hold in
sign-off's own extraction (``eco.rst``, ``signoff.rst``). TNS of B0-T31 to
B0-T40 was not read.

Continuous integration
----------------------

A clean clone of commit b81d6ff ran ``.ci/run`` with an empty ``HOME`` on
this machine (15 cores) in 1,098 s, 13 steps passed and none failed. The
longest steps were routing (485 s, the electrical repair after routing
included), the early sign-off check (271 s) and the function checks (198 s).
The layout steps run on 8 threads. A second clean run, of commit 03039d8,
passed the same 13 steps in 1,422 s while a whole sign-off run and a B0
layout edit shared the machine. A fourteenth step, the B0 testbench on the
patched copy (``make b0-test``), was added later. A clean clone of commit
46dd2bb then passed all 14 steps with an empty ``HOME`` in 1,478 s (the
B0 step 61 s, routing 733 s), while a B0 sign-off run shared the machine.
A clean clone of commit 69f74e1, with the priority bit in B0 and the new
checkers, passed all 14 steps with an empty ``HOME`` in 1,310 s (function
208 s, B0 testbench 89 s, routing 481 s, early sign-off 342 s) on an
otherwise idle machine. Two more steps were added then: the twelve bench
runs with the project's checkers (``make test``, which the sign-off
command's bench does not compile) and the fault patches that each checker
must catch (``make bounds-bad``). A clean clone of commit 2a9c6f9 passed
all 16 steps with an empty ``HOME`` in 2,371 s (function 258 s, B0
testbench 98 s, bench with checkers 107 s, checkers' fault patches 561 s,
routing 681 s, early sign-off 437 s) while a sign-off run of A0 (the
first release run of 557f297, section "Release 1.1" of ``signoff.rst``)
shared the machine. On a later, faster machine, a clean clone of commit
3e3816c (release 1.1 with B0's new record and the README) passed all 16
steps with an empty ``HOME`` in 1,228 s (function 162 s, B0 testbench
53 s, bench with checkers 47 s, checkers' fault patches 301 s, routing
347 s, early sign-off 208 s) on an otherwise idle machine. With the hold
trim stage in routing, a clean clone of commit 6e86c52 passed all 16 steps
with an empty ``HOME`` in 1,508 s (function 155 s, checkers' fault patches
283 s, routing 649 s, early sign-off 205 s) while release 1.2's sign-off
run shared the machine. A clean clone of commit 3e6fae9, with the clock
slew step and route run M6, passed all 17 steps with an empty ``HOME`` in
1,452 s (function 179 s, checkers' fault patches 371 s, routing 384 s,
early sign-off 264 s) while the whole sign-off run of M6 shared the
machine, and its routed DEF equals that of the working build of M6 byte
for byte. A clean clone of commit bb3814d (release 1.3) passed all 17
steps with an empty ``HOME`` in 1,255 s (function 225 s, checkers' fault
patches 332 s, routing 284 s, early sign-off 200 s) while the release run
of A0 shared the machine.

==============================================  ========
step                                            time (s)
==============================================  ========
function (lock, design, bench, mutants)         198
placement                                       96
routing                                         485
early sign-off                                  271
floorplan check and its bad input               9
equivalence of the routed netlist               24
four-state check and its bad input              1
scan shift and its broken chain                 12
gate and its bad input                          2
==============================================  ========
