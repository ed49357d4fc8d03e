Clock tree and routing
======================

These runs took the placed uoc2 through the clock tree, global routing,
detailed routing and the GDS merge, on 8 threads and one flow run at a time.
Pass C is the current one. It routes the five-row netlist (``QUEUE_ROWS`` =
5) from placement runs 12 and 13 (``runs/placement.rst``) in ``build/pnr``
with the flow as committed, and it is the first pass that needed no hand
edit of the layout. Passes A and B routed the twelve-row netlist in
``build/route`` and are kept below for their causes. The macros have a
typical view only, so every figure that involves an SRAM is an estimate.

Flow
----

``flow/route.mk`` continues from the placement of ``flow/flow.mk`` and writes
an ODB (in the results folder) and a DEF (in ``$(PNR_DIR)``) after each
stage. Like the placement stages, each stage waits on a stamp that holds a
hash of its scripts and settings (``$(PNR_DIR)/stamps/cts``, ``grt``,
``route`` and ``final``), not on file dates, so a fresh checkout rebuilds
only what has changed. The stage settings are in ``flow/route_config.mk``, which includes
``flow/config.mk`` and is passed to the flow as its design configuration.
The tree options that belong to the router alone are in
``tools/route_tools.mk``.

==========================  ===========================================  ============================
target                      stages                                       result
==========================  ===========================================  ============================
``pnr-cts``                 clock tree, setup and hold repair            ``4_cts.def``
``pnr-grt``                 global route with repair                     ``5_1_grt.def``
``pnr-route``               detailed route, fill cells                   ``5_route.def``
``pnr-final``               extraction, final report, GDS merge          ``final.def``, ``final.gds``
``pnr-clock-report``        skew and insertion delay, slow and fast      ``clock_STAGE_CORNER.rpt``
``pnr-clock-report-bad``    the same check on ``tests/cases``            must miss its limit
==========================  ===========================================  ============================

The clock tree is built in the ``PRE_CTS_TCL`` hook (``flow/cts.tcl``):

1. The SRAM clock pins are taken off ``clk``.
2. One tree is built from ``clk`` to every register and clock gate, with
   LVT buffers from BUFx4f to BUFx24, no inverters and a skew bound of
   30 ps. Clock wires are estimated as M5 (19 ohm/um) in place of the
   platform's 51 ohm/um.
3. Each SRAM clock pin gets a buffer of its own beside the driver of the
   nearest leaf of the ungated tree, fed from the net one or two levels above
   that leaf. The level and the buffer size are chosen so that the pin's
   arrival comes nearest the registers' mean.

The stage's own tree call then only keeps this tree. ``flow/post_cts.tcl``
sources the constraints again with the tree in place, because the port
delays count from the mean clock arrival, and lifts the case analysis on
``scan_en``, so that the scan enable paths are timed and repaired as well.
``flow/scan_order.tcl`` then orders each scan chain by clock leaf (see
below). Setup and hold are repaired with the flow's hold margin of 10 ps (on
top of the 8 ps hold uncertainty), and the result is legalized. From the
tree on, the HB delay cells may be used (``ROUTE_DONT_USE`` in
``flow/route.mk``), while every other cell of the barred sizes stays out.

Global routing takes the capacity of each layer with its own derating
(``flow/route_layers.tcl``) and runs up to 100 congestion rounds. After the
stage's own repair, ``flow/route_grt.tcl`` repairs slew and load once more,
routes the changed nets, counts the overflow left after the last
incremental route and fails if any remains, so detailed routing never
starts on an overflowed route. ASAP7's technology LEF has no antenna rules,
so antenna repair is off. The final stage gives M8 and M9 the extraction
rules' resistance and reads the extracted parasitics for each corner before
its timing report.

``pnr-clock-report`` times the register and macro clock pins in one session
per corner, without derates, and fails (exit status 3) when a register on a
port path, or a macro clock pin, lies further from the registers' mean than
``CLOCK_PORT_LIMIT`` or ``CLOCK_MACRO_LIMIT`` (30 ps by default, or a share
of the period such as ``5%``). ``tests/cases/clock_skewed.def`` has two port
registers clocked through six buffers, 53 ps from the mean, and fails it.

Result
------

Run C11 is the current result (``build/pnr/final.def`` and ``final.gds``).
Slack is in ps, setup at the slow corner and hold at both corners, with 5%
derates, from the flow's own reports (``reports/.../STAGE_timing.rpt``).
Cells are counted without taps, end caps and fill.

=================  ===========  ============  =====================
figure             after tree   global route  routed and extracted
=================  ===========  ============  =====================
setup WNS (slow)   +25.2        +5.8          +15.9
setup TNS          0            0             0
hold WNS (fast)    +10.0        +10.1         +7.0
hold WNS (slow)    +22.5        +24.4         +22.5
slew, load pins    0            0             0
overflow (tracks)  --           0             --
router DRC         --           --            0
cells              85,653       88,732        88,732
cell area (um2)    12,077       12,342        12,342
=================  ===========  ============  =====================

Detailed routing took 1.2 minutes (ten in C6) and ended with no violation.
The worst setup path after extraction ends in the row allocator, at
``u_queue.u_rowalloc.oldest`` (in pass B the chained grant ``second``
failed), and meets timing, so no ECO stage was needed.

Clock figures after extraction, without derates (``make pnr-clock-report``,
which passes at both corners):

=======  ======  ==========  ============  ===========  ============  ===============
corner   clock   mean (ps)   registers     spread (ps)  port regs     macros
=======  ======  ==========  ============  ===========  ============  ===============
slow     clk     387.5       361.9-411.2   49.3         361.9-408.3   374.8-394.6
slow     aclk    373.2       361.9-378.7   16.8         361.9-378.7   --
fast     clk     249.0       225.9-262.6   36.7         225.9-262.0   236.8-262.9
fast     aclk    231.5       225.9-236.4   10.5         225.9-236.4   --
=======  ======  ==========  ============  ===========  ============  ===============

Every port register lies within 25.6 ps of the mean, and every macro clock
pin within 13.9 ps, under the limits of 30 ps.

Sign-off
--------

``signoff run signoff/uoc2.toml --only slack,electrical,clocks --out
build/signoff/route1`` was run on C11. The ``slack`` group passed 36 of 36
items (setup and hold of the ``func`` and ``shift`` modes at SS, TT and
FF) and ``electrical`` 13 of 13. The ``clocks`` group had not finished
after 25 minutes: its audit times the ports one at a time and had done 812
of them in each mode, so the run was stopped and ``clocks`` has no verdict.
The flow's own clock report passes at both corners. The routed netlist
shifts through all 32 chains (``tools/scan_shift.sh`` on ``6_final.odb``),
and no net reaches more than one scan input.

Runs
----

Pass C ran on placement run 12 (C1 to C5) and run 13 (C6 to C11). The hold
column is the fast corner. Cells include the tree and every repair.

=====  =========  =======  =====  ======  ========  ===  ======  ======
run    stage      WNS      TNS    hold    overflow  DRC  area    cells
=====  =========  =======  =====  ======  ========  ===  ======  ======
C1     5_1_grt    -11.2    -11    +9.8    9         --   12,649  92,264
C2     5_1_grt    -10.1    -20    +9.4    6         --   12,765  94,053
C3     5_1_grt    stopped by the overflow check       4
C4     5_1_grt    stopped by the overflow check       1
C5     5_1_grt    stopped by the overflow check       2
C6     6_final    +13.6    0      +8.5    0         0    12,906  95,472
C7     5_1_grt    -4.4     -4     +10.1   1         --   12,585  93,601
C8     5_1_grt    +16.7    0      +10.2   1         --   12,560  92,814
C9     6_final    +2.8     0      +8.5    0         0    12,395  90,090
C10    6_final    +5.5     0      +10.1   0         0    12,385  89,701
C11    6_final    +15.9    0      +7.0    0         0    12,342  88,732
=====  =========  =======  =====  ======  ========  ===  ======  ======

The runs changed, in turn: C1 brought the stamps, the overflow check, the
scan order and the free scan enable; C2 took the derating off M6 and M7 and
set M4 to 0.05; C3 set M2 to 0.15; C4 set M2 to 0.10 and M4 to 0; C5 set M3
to 0.15, which was taken back after it; C6 placed the macros on the row
grid (placement run 13); C7 freed the HB delay cells; C8 set M3 to 0.15
again; C9 took the derating off M5; C10 removed the repeaters that had fed
only a scan input once the chains were reordered (192 of them), which the
earlier runs had left in place by a fault in ``flow/scan_order.tcl``; C11
mended the chain order and repaired slew and load after global routing (see
below).

Macros on the tracks
~~~~~~~~~~~~~~~~~~~~

Pass C routed the macros where ``flow/floorplan.tcl`` placed them. Pin
access found every pin of the 20 macros, and no router violation lies
between two macros, where pass B had 10 (the 14 and 20 nm gaps) and the
full check 1,116 more. The cause and the fix are described in
``runs/placement.rst``.

Congestion
~~~~~~~~~~

C1 ended with 9 tracks of overflow, 7 of them on M6 at the two edges of the
compare channel (x = 49.6 and 66.7 um), where the eviction and lookup buses
cross the tag columns on M6 and come down to the channel. M6 and M7 lose a
third of their tracks to the straps, which the capacity already counts, so
the extra 5% derating on them was dropped (C2). The rest moved to M2 and M3
at the mouths of the compare channel, where it meets the spine between the
column halves. That gap was 9.8 um in placement run 12, because bank 1 was
pushed 3 um towards it by the 2.16 um grid. Less derating on M2 and M3 only
moved the last track about (C3 to C5). With the macros on the row grid the
gap is 13.0 um, and C6 routed with no overflow. The HB cells of C7 moved
the hold buffers near the SRAM pins, and one track stayed at the same mouths
until M5, which carries the pins' escapes there, lost its derating (C9).

=====  ====  ====  ====  ====  ====  ====
run    M2    M3    M4    M5    M6    M7
=====  ====  ====  ====  ====  ====  ====
B      0.25  0.20  0.10  0.10  0.05  0.05
C11    0.10  0.15  0.0   0.0   0.0   0.0
=====  ====  ====  ====  ====  ====  ====

The derating is the router's guess of what detailed routing can fill. C6,
C9, C10 and C11 routed to zero violations in 10, 2, 2.6 and 1.2 minutes, so
the guess held for this layout. The tightest area after C11 is at the pins
of ``u_data5`` of bank 0 (x = 236 um), at 128% of what detailed routing can
fill, and 22.5% of the die is above 100%.

Hold
~~~~

The flow's hold repair (``repair_timing`` after the tree and again after
global routing) names its buffers ``hold*``. ``flow/route_report.tcl``
follows each one through further repeaters to the pins that it serves, and
the stage report counts them by kind. Before repair, ``flow/post_cts.tcl``
counts the endpoints under the margin by kind.

=============================  =======  =====  ==========
figure (fast corner)           SRAM     scan   functional
=============================  =======  =====  ==========
endpoints, chains as stitched  667      1,705  1,586
endpoints, chains by leaf      575      330    1,569
buffers, C6 (BUFx2 only)       1,943    960    6,739
buffers, C11 (HB cells free)   1,157    872    3,915
=============================  =======  =====  ==========

Hold repair inserted 5,881 buffers after the tree and 3,088 after global
routing in pass B (twelve rows), 6,511 and 3,105 in C6, and 2,986 and 2,928
in C11.

*Scan.* The constraints hold ``scan_en`` at 0, but that does not hide the
scan inputs: the hold checks of ``SI`` carry no condition, so they were
timed in the functional mode all along (an ideal-clock check of placement
run 11 found the same 3,035 endpoints under 18 ps with and without the
case). With ideal clocks a chain neighbour has 22 ps of hold slack
(32 ps from clock to ``QN``, 2 ps of hold time, 8 ps of uncertainty), so a
scan path fails only where its two flops sit on leaves more than 12 ps
apart. The chains were stitched by location before the tree, and 8,256 of
the 12,537 neighbour pairs were on different leaves. ``flow/scan_order.tcl``
now orders the flops between each chain's first and last flop leaf by leaf,
the leaves in their order along the chain, which leaves 2,613 such pairs and
cut the scan endpoints from 1,705 to 330. Chain lengths and ends stay as
stitched. The case analysis did hide the scan enable itself. Lifted in the
flow, its setup started at -1,076 ps on 13,072 endpoints, the worst at the
``SE`` pins of the clock gates, and was repaired at the tree stage. The shift
mode differs from the functional one only in ``aclk``, which runs at the
full rate, and its hold checks fall on the same edges. For the same reason
the chains need no lockup latch where they pass between ``clk`` and
``aclk`` registers.

*SRAM.* The fakeram inputs need about 50 ps of hold at every corner. They
take most of their buffers at the tree stage, and the HB cells cut them by
40%.
Repair also takes the HB cells as small buffers in setup and design repair:
C11 holds 8,515 of them (4,444 HB1xp67, 2,642 HB2xp67, 1,045 HB3xp67 and
384 HB4xp67), more than its 5,944 hold buffers.

*Functional.* Of the functional endpoints behind a hold buffer after the
tree of C6, 1,338 of about 1,600 start at an input port. The port budgets
set ``-min 0`` from the registers' mean clock arrival, which the timer takes
at the early derate, while the capturing register is clocked at the late
one, with no common-path credit between them. At the fast corner that
costs about 30 ps, and with the 8 ps uncertainty, the library hold time and
the 10 ps margin each such path needs 40 to 45 ps of padding, five BUFx2
or one or two HB cells. This comes from the constraints, not from the
layout (see Constraints below).

*After global routing.* Hold repair after global routing adds about as
many buffers again (2,928 in C11), because the tree is balanced on placement
estimates and the clock arrivals move once the clock nets have routes.

Chain order fault
~~~~~~~~~~~~~~~~~

Up to C10, ``flow/scan_order.tcl`` left a scan input as it was wherever the
flop kept its place in the chain, even when the flop before it had changed.
That left 72 nets driving two scan inputs in the layout of C10, so its
chains branched. A check of the routed DEF found them (no net may reach more
than one ``SI``). The script now reconnects every flop whose predecessor
changed, and it traces every chain again after the change and stops the
stage if a chain no longer reaches all of its flops and its last one. C11
is the first layout with the fix.

Slew and load
~~~~~~~~~~~~~

The sign-off run on C10 passed every slack item (setup and hold of both
modes at the SS, TT and FF corners) but failed 10 items of ``electrical``
on three pins, all hold buffers added after global routing. The worst,
``hold36568`` (an HB1xp67), drove 27.06 fF against its limit of 23.04 fF,
with 0.52 ns of slew at SS against 0.32 ns. Hold repair takes the weakest
delay cell that gives the delay and does not look at the load that it
drives. ``flow/route_grt.tcl`` now runs design repair once more after the
stage's own repair, with 20% margins on slew and load, and routes the
changed nets again before it counts the overflow. The stage report now
also counts the pins over a slew or load limit.

Cell count
~~~~~~~~~~

Placement run 13 has 79,834 cells, and C11 ends at 88,732 placed cells
(12,342 um2). The tree adds 2,010 buffers (20 of them for the SRAM clock
pins), hold repair 5,914, setup repair 2,661 while it removes 1,626, and
design repair 116, while the chain order removes 204 repeaters.
The setup repair after the tree starts with the scan enable's own tree,
which the functional constraints left unrepaired in placement. The count
stays about 10,000 above the target of about 80,000 until the port hold is
settled in the constraints.

Passes A and B
--------------

Passes A and B routed the twelve-row netlist with the flow of that time.
B ended at -38.1 ps of setup and +6.4 ps of fast hold after extraction,
with 66 tracks of global-route overflow and 10 router violations. Their
figures are in the run table of ``runs/README.rst``.

Macro clock pins
~~~~~~~~~~~~~~~~

In A-cts1 each SRAM clock pin was connected straight to the nearest leaf net.
The pins arrived 2 to 55 ps after the registers' mean at the slow corner,
because each pin adds 25 fF to a leaf that drives a few flops, and two macros
shared one leaf. In A-cts2 each pin got its own buffer from the level above,
sized by timing, which put every macro within 6 ps of the mean on placement
estimates. That buffer stood at the macro pin, so the net above the leaf
carried up to 40 um of extra wire. In B the buffer stands beside the leaf's
driver and carries the long wire itself, which keeps that wire off the
registers' nets but not out of the macros' own arrival. After routing the
macros lie 11 ps before to 18 ps after the mean in B, against 8 ps before to
17 ps after in A, so the placement estimate still misjudges their long wires
by up to 18 ps.

Macros off the M4 tracks
~~~~~~~~~~~~~~~~~~~~~~~~

A-grt1 stopped in pin access: 2,922 pins of the ten macros of ``g_bank[1]``
had no access point. Those macros are flipped (R180 and MX), and their M4
pins then lie 24 nm off the M4 tracks (offset 12 nm, pitch 48 nm), while the
unflipped macros of ``g_bank[0]`` are on track. The fix belongs to the macro
placement: a flipped macro's y must put its pins on the M4 grid. To go on,
the copy was changed by a script outside the flow: the ten macros were moved
down by 24 nm and the grid was built again, with the lower side of the
macro halo at 1.056 um, because 1.08 um then reached into a row. In A this
was done to the tree's result, in B to the placement before the tree. The
floorplan now puts the pins on the tracks itself (pass C).

The first such rebuild ran without Liberty loaded, so the M8 and M9
capacitance was stored in farads and the timing of A-grt2 was unusable (port
nets of 35 million fF). Loading Liberty first cured it.

Congestion
~~~~~~~~~~

A-grt2 routed with the platform's flat derating of a quarter on every layer
and left 16,019 tracks of overflow, 12,688 of them on M6. Less derating on
the upper layers, whose straps already take a third of M6 and M7, and more
on M2, brought it to 392 (A-grt3) and 120 (A-grt4). With 100 congestion
rounds in place of 30 it ended at 99 (A-grt5), and at 66 tracks on 66 gcell
edges in B. Every one of those edges still has free tracks, and the hot spots
(up to 130% of what detailed routing can fill) are at the tag macros' pin
edges near x = 48 um and in the west strip, where the eviction bus enters on
M6. Detailed routing was started with this overflow left, because it lies
only against the derated capacity, and it converged in both passes (37,688
and 39,585 violations in the first round, 10 at the end). The global route
stage now fails on any overflow instead.

Setup at global route is 70 to 80 ps worse than after the tree. The worst
paths there are eviction inputs (``evict_slot``) into ``u_fill.slots_q``,
with 380 ps of input delay and detours around the west strip. Extraction
gave most of it back.

Router violations
~~~~~~~~~~~~~~~~~

The 10 violations that the router leaves are all metal spacing between
macros that stand 14 nm apart (``u_tag1`` and ``u_data0`` of each bank, at
x = 100.0 um on M1 to M4) or 20 nm apart (``u_data1`` and ``u_data3``, at
x = 144.27 um on M4). The router's full check of ``6_final.odb`` finds 1,126
markers, and the other 1,116 are the M4 supply pins of ``u_data0`` against
the obstruction of ``u_tag1`` beside it. None lies on a routed wire. The
macros of a pair must abut exactly or stand at least a spacing apart, which
the floorplan now ensures (pass C).

Clock tree after routing
~~~~~~~~~~~~~~~~~~~~~~~~

The tree is balanced on placement estimates, which put the spread of the
register clock pins at 20 ps. After routing it is 56 ps (B) at the slow
corner. In A it was 92 ps, with the late end on a leaf that drives nine
clock gates over 50 um of die (257 um of wire, 73 fF). A rebalancing of the
routed A tree on global-route parasitics, tried outside the flow, took the
skew from 141 to 83 ps but cost 12 ps of setup and 11 ps of hold, so it was
left out.

What failed or went unchecked
-----------------------------

C1 to C5, C7 and C8 were stopped by the overflow check after global
routing, as intended. The layouts of C6 to C10 have branched scan chains,
and that of C10 failed the electrical check of sign-off. The sign-off runs
on C10 and C11 were both stopped in their clock check, so ``clocks`` is
unchecked by sign-off.
The hold margin of 10 ps shrank to 7.0 ps at the fast corner from global
routing to extraction in C11 (8.5 ps in C6 and C9).

The equivalence check of the routed netlist and the full sign-off were not
run. The flow's own drop analysis uses the flow's feed points, not the
bumps that sign-off takes.

Constraints
-----------

The port budgets give every input ``-min 0`` from the registers' mean clock
arrival. About 1,340 input paths need 40 to 45 ps of hold padding for it,
which is most of the functional hold buffers and of the cells above the
80,000 target. A hold budget for the inputs that matches the driving
registers' own clock-to-output time (some 30 to 40 ps at the fast corner)
would remove most of them. That is a change to ``constraints/``, which the
layout does not make.

Electrical repair after routing (F1)
------------------------------------

Route run IR3 (``power.rst``) met timing and routed clean, but sign-off's
electrical check found 8 pins over the 0.32 ns slew limit at SS, on two
nets. The worst is driven by an AO32x1 at (52.2, 80.5) um, and the router
took it around the crowded mouth of the compare channel at (47.9, 77.5) um,
with 113 um of wire for a 21 um span. Design repair before routing works on
estimates with a 20% margin and had not seen it:

.. code-block:: text

   _085517_/B          0.320000    0.362445   -0.042445 (VIOLATED)
   _095185_/A2         0.320000    0.362425   -0.042425 (VIOLATED)

``flow/route_repair.tcl`` now runs after detailed routing. It extracts the
routed design, reads the parasitics back for each corner (the session's own
extraction reached one corner and showed no violation), repairs slew and
capacitance with a 10% margin, legalizes, removes the wires of every net of
an added, resized or moved cell and routes them again, for up to three
rounds. On IR3's placement a first version without margin took the 8
violations to 1. With the margin, one round (19 nets routed again) took
them to 0, and setup, hold and the cell count moved by 0.1 ps, 0 and 3
cells. Run F1, built by ``make signoff`` from a clean checkout, repeated
this exactly:

.. code-block:: text

   route repair: 8 slew and 0 capacitance violations after detailed routing, round 0
   route repair: 19 nets routed again
   route repair: 0 slew and 0 capacitance violations after detailed routing, round 1

==========================  ===========  ===========
figure (flow's own report)  IR3          F1
==========================  ===========  ===========
setup WNS at SS             +14.4 ps     +14.3 ps
hold WNS at FF              +9.0 ps      +9.0 ps
slew violations             8            0
router violations           0            0
placed cells                91,428       91,434
==========================  ===========  ===========

Layouts of the mended RTL (M1 to M4)
------------------------------------

The RTL was changed for three faults (the sequence-number wait at A, the
valids and the AXI readies at the first edges of a core reset), so A0 was
laid out again from synthesis. Each run below is ``make route`` on 8
threads, from the committed scripts of the commit named.

M1 (RTL of a0a2a3b, the wait as ``head_valid & ~seq_busy``) met timing in
the flow's report (setup +10.3 ps, hold +10.2 ps, 90,106 cells), but the
first B0 plan on it missed setup by 224 ps, because the wait put two AND
gates between the head's valid register and the arbitration, in series
with B0's gating (``eco.rst``). M2 (bc98f0b) makes the heads that may go a
register of their own, ``head_go``, loaded from the next states, and gave
+17.9 ps and +10.1 ps with 88,883 cells and 2,433 hold buffers.

The whole sign-off of M2 (started on the layout of M2, stopped after it)
failed ``electrical.port_buffers`` on five inputs that drove logic with no
buffer (``lkp0_tag[1]``, ``lkp0_tag[3]``, ``lkp1_addr[46]``,
``lkp1_tag[0]``, ``lkp1_tag[1]``). buffer_ports had buffered all 1,855
inputs, and timing-driven global placement, which keeps the netlist
changes of its repair passes, had already taken five of those buffers out
(3_3_place_gp.odb). ``flow/place_ports.tcl`` now runs after global
placement and buffers again every input whose net does not end on exactly
one buffer (467 in M3). The hold trim also keeps the first buffer of a
string on a port. M3 (24b4656) is the A0 layout that ``make`` now builds.

M4 was a trial only, in a build folder of its own, and is not committed.
It added derates to the repairs on the paths that B0 lengthens
(``set_timing_derate -late -cell_delay 2.2`` on ``head_go[0]``,
``-cell_check 4.0`` on ``head_go[1]`` and the heads' bank bits), which
took the A0 slack from ``head_go[0]`` to ``at_fb`` of pipe 0 from about
+45 ps to +81.8 ps, but B0 on it missed by 107.6 ps, because the x1
register then drove the spare gates' wire at 279 ps clock-to-output. A
variant that also made both ``head_go`` registers x4 flops with
dont_touch stopped in the tree stage (ODB-0370: the tree builder could not
disconnect the scan input of a dont_touch flop).

=========================  ========  ========  ========  ========
figure (flow's report)     M1        M2        M3        M4
=========================  ========  ========  ========  ========
setup WNS at SS            +10.3 ps  +17.9 ps  +15.9 ps  +19.5 ps
hold WNS at FF             +10.2 ps  +10.1 ps  +10.2 ps  +7.0 ps
router violations          0         0         0         0
cells after routing        90,106    88,883    88,127    89,993
cell area (um2)            12,434.2  12,301.2  12,305.7  12,415.2
hold buffers               3,088     2,433     2,777     2,512
=========================  ========  ========  ========  ========

Clock slew at one register and route runs M5 and M6
----------------------------------------------------

The whole sign-off of M3 failed ``clocks`` on one pin: the clock of
``g_bank[0].u_pipe.d_block[48]`` had 65.8 ps of slew at TT against the
limit of 60 ps. The pin hangs on the leaf of a clock gate with six other
registers at x = 97 to 108 um, while the register itself was placed at
x = 28 um, so 47 um of the net's 180 um of wire lie between the leaf buffer
and that one pin. The flow loads only the slow and fast corners, and its
slew repair saw nothing wrong, because the pin is under the Liberty limit.

The hold trim stage (``flow/hold_trim.tcl``) now starts on the extracted
layout by giving every register clock pin whose slew at the slow corner
exceeds 60 ps a BUFx4f of its own beside it (``flow/clock_slew.tcl``).
Slews at SS run about a tenth above those at TT here (71.7 against
65.8 ps on that pin), so the bound keeps about 5 ps from the limit. The
hold repair that follows in the same stage sees the later clock.

M5 was a trial for room for B0 (``eco.rst``, trial 41): derates on the
paths that B0 lengthens in every repair from placement on, and both
``head_go`` registers set to x4 after placement without dont_touch. It met
timing (setup +17.2 ps, hold +9.9 ps, 87,829 cells, 12,280.9 um2), but the
A0 slack from ``head_go[0]`` to ``at_fb`` of pipe 1 stayed at +49.5 ps,
because the repairs gave up on a path whose derated delay they could not
meet and a later clock leaf of ``head_go[0]`` cost 52 ps. Its derates and
sizing were taken out again.

M6 (commit b92934f) is M3's flow with the new step. Placement, the tree
and routing repeated M3 exactly, and the step buffered the one pin. The
first hold repair round then left one end-of-line spacing violation on M6
between ``_038965_`` (branch write data to four macros) and a local net.
Three more router calls on the same wires kept it, and so did routing its
two nets again. The stage now routes again the nets of every cell within
2 um of a violation that a call leaves (80 nets here), which closed it.

=========================  ========  ========  ========
figure (flow's report)     M3        M5        M6
=========================  ========  ========  ========
setup WNS at SS            +15.9 ps  +17.2 ps  +15.5 ps
hold WNS at FF             +10.2 ps  +9.9 ps   +10.1 ps
router violations          0         0         0
cells after routing        88,127    87,829    88,128
cell area (um2)            12,305.7  12,280.9  12,305.8
hold buffers               2,777     2,825     2,777
worst clock pin slew, SS   71.7 ps   --        53.1 ps
=========================  ========  ========  ========

M6 is the A0 layout that ``make`` now builds. Its whole sign-off is in
``signoff.rst``.
