Hold buffers
============

Route run C11 (``runs/route.rst``) ends with 88,732 placed cells, against
79,834 after placement and a planned size of about 80,000. Of the 8,898
cells that the tree and the repairs add, 5,944 are hold buffers. These runs
sort the hold buffers by cause and try the fixes that lie in the layout.
Port hold budgets, constraints and the locked limits were left as they are.
The macros have a typical view only, so every figure that involves an SRAM
is an estimate.

Breakdown
---------

``scripts/hold_buffers.tcl`` reads a routed or placed database in the router
with the fast-corner libraries, the constraints of one mode and, where
given, the extracted parasitics. It takes every instance that hold repair
inserted (``hold*``), follows it forwards through further repeaters to the
pins that it serves, and backwards to the cell or port that drives the
string. A buffer is counted for an SRAM when one of its loads is a macro
pin, for scan when one is a scan input, and for a port when the worst hold
path of one of its loads starts at an input port. The rest are other. For
each buffer it writes the cell, its delay, the hold slack through it and
whether that slack less its own delay falls under the hold margin of 10 ps
(``needed``: the buffer could not go alone). A string is a run of hold
buffers that each drive only the next. The script was run as follows, once
for each mode and once with both corners loaded, as the flow has them::

    cd build/pnr_hold/analysis
    HOLD_LIBS="FAST.lib ..." HOLD_DB=.../6_final.odb HOLD_SPEF=.../6_final.spef \
      HOLD_SDC=constraints/uoc2_func.sdc HOLD_OUT=c11_final_func FLOW_HOME=$FLOW_HOME \
      $PNR_EXE -exit -no_init -threads 4 scripts/hold_buffers.tcl

``$PNR_EXE`` is the place-and-route tool that ``tools/README.rst`` names.
``HOLD_SLOW_LIBS`` adds the slow corner, and without ``HOLD_SPEF`` the
script estimates parasitics from the global routes or the placement.

Run C11 after extraction, fast corner, mode ``func``:

======  =======  ======  =======  =======  ==========================
class   buffers  needed  strings  longest  worst slack through (ps)
======  =======  ======  =======  =======  ==========================
SRAM    1,157    477     986      4        +8.5
port    3,507    810     1,505    5        +2.8
scan    872      185     652      5        +11.9
other   408      12      253      4        +18.0
======  =======  ======  =======  =======  ==========================

The ``shift`` mode gives the same table. Its hold checks fall on the same
edges, its port budgets also have ``-min 0``, and the scan inputs are timed
in both modes, so every hold buffer serves both modes alike. All but 33 of
the buffers are HB delay cells (3,349 HB1xp67, 1,135 HB2xp67, 1,037
HB3xp67 and 384 HB4xp67). The 33 BUFx2 feed SRAM pins.

The worst path of each class:

======  =================================  =============================================  ======
class   start                              end                                            slack
======  =================================  =============================================  ======
SRAM    ``u_fill.row_q[67]``               ``g_bank[1].u_pipe.u_tag0.u_macro/wd_in[67]``  +8.5
port    ``s_axi_awaddr[2]``                ``u_regs.aw_addr_q[0]/D``                      +2.8
scan    ``g_bank[1].u_pipe.d_block[48]``   ``g_bank[1].u_pipe.th_block[48]/SI``           +11.9
other   ``u_icb.icb_south_q[44]``          ``u_icb.icb_north_q[44]/D``                    +18.0
======  =================================  =============================================  ======

The SRAM path launches at 216.1 ps from a register behind a clock gate and
is captured at 260.8 ps, so it carries 45 ps of skew on top of the macro's
50 ps hold time. The port path has its input delay on the reference register
at 205.8 ps, while the capturing register of the same ``aclk`` tree sits at
247.3 ps, one branch deeper::

    0.0  205.8 v input external delay
   24.1  235.1 v input3043/Y (HB2xp67_ASAP7_75t_L)
   17.2  263.1 v hold25604/Y (HB2xp67_ASAP7_75t_L)
    0.2  247.3 ^ u_regs.aw_addr_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    4.9  260.3   library hold time
    2.8          slack (MET)

Only 1,484 of the 5,944 buffers are needed by that test after extraction.
The median hold slack through a buffer is 36 ps for the port class and 45
ps for the SRAM class, so most strings are longer than the extracted
parasitics call for. On the global routes of the same run the test finds
1,520 buffers needed in one corner and 1,976 with both corners loaded (the
port class 729 and 1,183), so the flow's own session with two corners
times the port paths harsher still. The test counts a buffer alone and
says nothing of how many of a string could go together, so it bounds the
surplus from above. No buffer was taken out of a routed layout to prove it.

Causes
------

*Estimates against extraction.* The tree stage repairs hold on placement
estimates (2,986 buffers in C11, the worst end at -45 ps before repair),
and the global route stage repairs it again on global-route estimates
(2,928 more for 810 ends, the worst at -18.8 ps). Both estimates put the clock
arrivals of the routed tree and the short data paths further apart than
extraction does, and no step takes a buffer out again once the paths have
slack to spare. This is the largest share and it sits mostly in the port
class, where the reference register and the capturing register lie on
different branches of the tree.

*Scan order.* Placement run 13 ordered each chain leaf by leaf, in the
order of the leaves along the chain. That left 2,613 neighbours on
different leaves, and a shift path fails hold wherever its capturing flop
is clocked more than about 12 ps after the launching one.

*SRAM clock pins.* ``flow/cts.tcl`` put each macro clock pin at the
registers' mean arrival. The macros' 50 ps hold requirement then falls
whole on their input paths, which had 40 ps or more of setup slack at the
slow corner after extraction (67 to 150 ps except the two tag macros of
bank 1, at 41 and 49 ps).

*Port budgets.* Every input has ``-min 0`` against the register nearest
the mean, taken at the early derate, and the capturing register is taken
at the late derate with no common-path credit. At the fast corner that
costs about 25 ps before skew, uncertainty and the margin. This stays
(see ``runs/route.rst``, Constraints).

*Delay cells.* The HB cells are free from the tree on, and every hold
string is already built from them. A string of HB1xp67 cells where one
larger HB cell would do was not found to be a cause: 986 of the 1,157 SRAM
buffers and 1,505 of the 3,507 port buffers stand in strings of one or two.

Fixes tried
-----------

Each run started from the placement of run 13, copied into its own folder,
on 4 threads. The copied placement was kept with ``make -o``, because the
power grid script changed in the working tree during these runs and its
stamp would otherwise have placed the design again::

    make pnr-grt PNR_DIR=/work/main/build/pnr_hold3 PNR_THREADS=4 \
      -o /work/main/build/pnr_hold3/3_place.def

*Scan order by clock arrival* (``flow/scan_order.tcl``, H1 to H3). The
leaves between a chain's first and last flop are taken latest first, in
bands of 5 ps of estimated arrival, each band swept along the chain in
turn. A step to the next leaf is then at most a band late. The scan
endpoints under the margin fell from 330 to 223 at the tree stage. The
two ends of each chain stay as stitched, and the arrivals are placement
estimates, so some scan buffers remain.

*SRAM clock 12 ps early* (``flow/cts.tcl``, H1 to H3). Each macro clock
buffer is now chosen so that the pin arrives nearest 12 ps ahead of the
registers' mean. The SRAM endpoints under the margin fell from 575 to 422
at the tree stage. The lead leaves at least 15 ps of room under the clock
report's 30 ps macro limit for the up to 14 ps that routing moved the
pins in C11.

*Hold on global routes at the tree stage* (H1). The design was routed
globally inside ``flow/post_cts.tcl`` and hold repaired on those
parasitics, so that the tree stage would see the routed clock. It found
2,433 endpoints failing by up to 64 ps and inserted 5,228 buffers, and the
global route stage stopped on 1 track of overflow with 6,319 hold buffers
in all. Dropped.

*HB cells for hold repair only* (H1, H2). The delay cells were barred
during setup repair at the tree stage and freed for the hold repair after
it. Setup repair in the router then mended the hold ends that its own
moves broke with BUFx2 (474 buffers), and the tree stage ended with 3,431
hold buffers against 2,986 in C11. The global route stage could not be
split the same way, because its repair runs setup and hold in one call
from the stage script. Dropped. Freeing the delay cells for hold alone is
sound only where setup repair does not buffer hold ends itself.

Runs
----

Figures at the global route stage, fast-corner hold, from the stage report
(``reports/.../5_1_grt_timing.rpt``).

=====  ============================================  ========  =====  ========  =====  =====  ==========  ======
run    change from C11                               setup     hold   overflow  SRAM   scan   functional  cells
=====  ============================================  ========  =====  ========  =====  =====  ==========  ======
C11    --                                            +5.8      +10.1  0         1,157  872    3,915       88,732
H1     scan, SRAM lead, HB hold only, hold on GRT    +15.7     +10.2  1         1,297  753    4,269       89,465
H2     scan, SRAM lead, HB hold only                 +18.8     +10.3  2         1,094  695    3,746       88,590
H3     scan, SRAM lead                               +13.2     +10.5  1         1,060  664    3,886       91,054
=====  ============================================  ========  =====  ========  =====  =====  ==========  ======

The stage report counts a buffer for an SRAM or a scan input by its loads
alone, so its functional column holds both the port and the other class.

H3 cut the hold
buffers from 5,944 to 5,610 (SRAM 1,157 to 1,060, scan 872 to 664,
functional 3,915 to 3,886), with 2,804 inserted at the tree stage and 2,776
at global routing. It still stopped on 1 track of overflow, and its cell
count rose to 91,054 because setup repair at the tree stage added more than
in C11 (the scan enable started at -909 ps as before). No run reached
detailed routing, so no candidate was routed to the end or checked by
sign-off, and the breakdown after the fixes is that of the stage report
above, not of ``scripts/hold_buffers.tcl`` on an extracted layout.

None of the three was kept. H3 saved 334 hold buffers (6%), but ended with
more cells than C11 and with one track of overflow, so ``flow/cts.tcl`` and
``flow/scan_order.tcl`` stay as they were for C11.

What stays
----------

The port class, 3,507 buffers in C11, stays with the ``-min 0`` budgets of
the specification. Its strings are the ones that estimates lengthen most,
and a hold repair on extracted parasitics after detailed routing, which
takes out surplus as well as adding, is the fix that remains in the layout.
It was not tried in these runs (see "Hold trim on the extracted layout"
below). The SRAM inputs keep the buffers that their 50 ps hold
time needs, and the scan chains keep theirs.

Cell count
----------

C11 has 88,732 placed cells, 11% above the planned 80,000. None of the
fixes here brings it near that figure, since the port class alone holds
3,507 buffers, so the specification now gives the planned size as about
80,000 after placement and about 89,000 after routing.

What failed or went unchecked
-----------------------------

H1, H2 and H3 stopped at the overflow check of the global route stage, as
intended. The needed test takes each buffer alone, and no buffer was
removed from a routed layout to confirm a surplus. The placement-estimated
arrivals that order the chains were not compared with extracted ones.
While the first stamps were written, the project's make call found the
synthesized netlist older than the RTL by date and synthesized it again.
The new netlist hashed the same as the old, so no stage changed.

Hold trim on the extracted layout
=================================

Release 1.1's A0 (route run F1) carries 6,624 hold buffers on 80,436 placed
cells. These runs find where the surplus comes from and take it out of the
routed layout. RTL, constraints, outline, pins, macros, grid, spare cells
and placement stay as in F1, and every run starts from F1's placement.

Estimates against extraction
----------------------------

``scripts/hold_endpoints.tcl`` writes the fast-corner hold slack, data
arrival and required time of every endpoint with slack under 200 ps, in
the classes of ``scripts/hold_buffers.tcl``, with ``scan_en`` free as in
the flow. It was run on F1's global route database twice, with placement
estimates (the tree stage's parasitics) and with global-route estimates,
and on F1's final database with its extracted parasitics. The netlists
differ only by the few cells that the route stage's electrical repair
changed. ``scripts/hold_correlation.py`` pairs the endpoints and gives the
extracted slack less the estimated one (positive where the estimate is
pessimistic), for the ends with less than 60 ps of extracted slack::

    estimate   class    ends  slack p10     p50     p90  arrival p50  required p50
    placement  sram     1694       -8.6     5.5    17.2         -2.9          -9.4
    placement  port     1695      -16.1     1.3     7.4         -7.2          -7.9
    placement  scan    11851       -0.1     0.8     5.3         -5.1          -6.6
    placement  other    6053       -1.5     1.2     5.8         -5.7          -7.1
    global     sram     1694      -13.8     3.6    20.5        -42.6         -43.3
    global     port     1695       -1.8     2.5    18.0        -40.7         -43.7
    global     scan    11851       -1.4     0.1     1.7        -38.9         -39.0
    global     other    6053       -4.0     0.1     4.3        -39.1         -39.5

Neither estimate is biased at the endpoints. The global routes put every
clock and data arrival about 40 ps later than extraction, but both sides of
each check move together, and the median error of the slack is 0 to 5.5 ps
in every class. The spread is what differs: a tenth of the SRAM and port
ends are estimated 9 to 16 ps too well. No fixed shift of the margin
removes a spread, so the estimates cannot be made to repair exactly, and
the extracted layout must set the margin itself.

On the same extracted layout ``scripts/hold_buffers.tcl`` (mode ``func``;
``scan_en`` free gives the same table) finds the slack that each string
keeps:

======  =======  ======  =======  =======  =============  ==================
class   buffers  needed  strings  longest  median through  worst through (ps)
======  =======  ======  =======  =======  =============  ==================
SRAM    1,528    501     1,124    4        55.0           +16.4
port    3,689    686     1,538    5        41.6           +11.2
scan    1,070    170     727      5        33.8           +12.5
other   337      12      225      4        35.2           +16.0
======  =======  ======  =======  =======  =============  ==================

A median of 34 to 55 ps against a 10 ps margin is not estimate error. It is
the repair's own: with a margin of 0 or more, the router's hold repair also
pads ends that already meet the margin (``tools/route_tools.mk``). In run
T1 below, a repair of 106 ends under the margin reached the margin after
524 buffers and then added 1,514 more to ends that met it. In F1 the tree
stage inserted 2,678 buffers and the global route stage 3,951 more, for
994 ends that its estimates showed short.

Fixes
-----

*Hold trim stage* (``flow/hold_trim.tcl``, ``make pnr-hold``). It takes
the routed database, removes the fillers and extracts both corners. The
constraints are read only then, so that the port budgets count from the
register that sign-off also finds nearest the mean clock arrival. Hold
buffers are grouped into strings. Every path through a buffer of a string
runs through all of it, so the string's worst hold slack at either corner
is a budget: its buffers are taken out shortest delay first while their
fast-corner delays, the margin (10 ps) and a guard of 4 ps fit in it. A
string whose driver has less than 20 ps of setup slack at the slow corner
keeps its buffers, since the driver then sees the string's wire. After
each round the changed nets are routed again in detail and the layout is
extracted again. Two rounds run, and then up to three rounds of hold repair
at the margin, with the option of ``tools/route_tools.mk`` that pads no end that
meets, and of design repair for slew and load. The stage writes
``5_4_hold.odb``, which the final stage takes as it stands. It runs on 8
threads, and rebuilding it from the same route database gave the same DEF
twice.

*Global route margin of -1 ps* (``flow/route.mk``). The global route
stage repairs only ends that its estimates show failing by more than 1 ps.
A margin under 0 also stops the padding, and the trim stage sets the real
margin on the extracted layout.

*Tree stage unchanged.* Run G1 repaired the tree stage without padding as
well. It saved only 274 buffers there, and the global route stage's setup
repair then started from other paths and inserted 5,057 buffers against
F1's 1,859, so G1 ended with 3,200 more cells than G2. The tree stage keeps
its margin of 10 ps and the repair as in F1.

*Overflow check* (``flow/route_grt.tcl``). G1's first global route stage
stopped on one track of overflow that the router itself called a marker of
an earlier route (usage 18 on capacity 19). The stage now drops the old
markers before its last route and counts the tracks in the markers that
this route stores, and a whole route follows an incremental one that
leaves overflow. The count was seen at 1 on a database with one planted
marker.

Runs
----

Each run started from F1's placement on 8 threads. T1 and T1b took F1's
routed database through the trim stage alone. Figures are the flow's final
report (slow-corner setup, fast-corner hold) and the stage's own count of
hold buffers.

=====  ==================================================  ============  ======  =====  =====  ========  ======
run    change                                              hold buffers  setup   hold   cells  area um2  DRC
=====  ==================================================  ============  ======  =====  =====  ========  ======
F1     release 1.1                                         6,624         +14.3   +9.0   91,434 12,517.8  0
T1     F1 and the trim, repair padding                     4,910         +14.1   +12.2  --     --        0
T1b    F1 and the trim                                     2,964         +14.0   +10.3  87,777 12,291.6  0
G1     tree and global route without padding, trim         2,845         +12.1   +10.2  90,861 12,447.4  0
G2     global route at -1 ps, trim                         2,797         +16.1   +10.1  87,610 12,282.5  0
G3     G2, trim reads the constraints after extraction     2,850         +15.9   +10.1  87,666 12,286.2  0
=====  ==================================================  ============  ======  =====  =====  ========  ======

G2 was checked by sign-off's ``slack`` and ``electrical`` checks alone:
setup +25.3 ps and hold +5.4 ps, against the stage's +10.1 ps. Its worst
hold path ran from ``evict_slot[163]`` through the input buffer alone to
``u_fill.line_slot_q[163]``. The trim stage had read the constraints that
the tree stage wrote, in which every port budget counts from the register
that was nearest the mean arrival on placement estimates. G3 reads the
constraints once the layout is extracted, as sign-off does. It took 53
more buffers than G2, and the same two checks gave setup +25.1 ps and hold
+6.1 ps, on the same kind of path (``evict_slot[225]`` to
``u_fill.line_slot_q[225]``, no hold buffer). The stage and sign-off put
its data arrival 0.1 ps apart (263.0 and 263.1 ps) but the capturing
register's clock 4.2 ps apart (243.6 and 247.8 ps), so the stage's
+10.3 ps on that path is sign-off's +6.1 ps. The stage extracts both
corners from one extraction, and sign-off extracts its own. The gap was
left as it is: G3 meets the +5 ps that release 1.2 asks of sign-off, and
a larger stage margin would put buffers back on every port path.

G3 is the A0 of release 1.2. ``scripts/hold_buffers.tcl`` on its extracted
layout (mode ``func``), against F1 above:

======  =======  ======  =======  =======  =============  ==================
class   buffers  needed  strings  longest  median through  worst through (ps)
======  =======  ======  =======  =======  =============  ==================
SRAM    694      624     681      2        37.3           +16.2
port    1,640    1,572   1,288    3        20.5           +8.0
scan    449      338     418      2        22.1           +9.1
other   67       31      67       1        22.5           +14.1
======  =======  ======  =======  =======  =============  ==================

The script reads the constraints before the parasitics, so its worst
slack through a buffer is not the stage's or sign-off's. Of 2,850 buffers,
2,565 are now needed by its test, against 1,369 of 6,624 in F1. The trim
takes the shortest delays out first, so most of the HB1xp67 cells went
(2,781 in F1's port and scan classes, 445 in G3's), and the larger delay
cells stayed.

What was left unchecked
-----------------------

The correlation used the estimators on F1's global route netlist, not on
the tree stage's own netlist, which had 3,946 fewer hold buffers. The trim
stage's guard (4 ps), setup floor (20 ps) and two rounds were set once and
not varied. T1, T1b, G1 and G2 were not signed off in full, and only G2
and G3 went through sign-off's timing checks. The 4 ps by which sign-off
sees port paths worse than the stage stays, so A0's hold slack in sign-off
is about 6 ps, not the stage's 10 ps. B0's trial 29 showed that an A0 path
whose hold rests on a long wire can lose it when the ECO routes that wire
again (``eco.rst``). The stage's own stops, on router violations and on
ends left under the margin after three repair rounds, were not seen to
fire, since no run reached them.
