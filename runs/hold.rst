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
It was not tried. The SRAM inputs keep the buffers that their 50 ps hold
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
