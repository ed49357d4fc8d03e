Placement
=========

This record covers the first placements of the synthesized uoc2 netlist,
from the floorplan through detailed placement. Timing is read at the slow
corner with placement parasitics and ideal clocks, with the 30 ps of setup
uncertainty of the functional constraints (``make pnr-timing``). The clock
tree, routing and the fast corner are not part of it. The macros' Liberty
views are typical only, so every figure that involves them is an estimate.

Outline
-------

The outline is computed from the netlist by ``flow/outline.py``. Every flop
is counted at the size of its scan twin, and the core is sized for 62%
utilization at 1.6:1. The figures are those of run 13, the latest, on the
five-row netlist (``QUEUE_ROWS`` = 5).

============================  ==========================================
item                          value
============================  ==========================================
cell area with scan           10,438 um2
macro area                    25,887 um2
core                          306.29 x 191.43 um
die                           310.61 x 195.75 um
utilization at the start      61.8%
utilization after placement   63.7%
placed cells                  79,834
placed cell area              11,466 um2
scan flops                    12,569 on 32 chains of 392 to 393
spare cells                   1,440 in 60 groups
Vt mix                        LVT 85.9%, RVT 6.8%, SLVT 7.4%
============================  ==========================================

Cells
-----

Placed cells are counted without taps, end caps and fill, and with the tie
cells. ``make check-floorplan`` prints them by kind (run 13):

===========================  ========
kind                         cells
===========================  ========
logic                        40,514
buffers and inverters        21,340
flops                        12,329
port buffers                 2,965
spare cells                  1,440
clock gates                  1,234
tie cells                    12
===========================  ========

The block aims at about 80,000 placed cells, and the five-row netlist
places at 79,834 to 80,470 (runs 11 to 13), inside the 78,700 to 79,700
that the twelve-row runs foretold plus the new port buffers. The clock
tree and hold repair add to this after placement (see ``runs/route.rst``).

Runs
----

Every run used 8 threads. The netlist was synthesized four times from RTL
that was changing: the second after changes to the row allocator and the
fill unit, the third after changes across the queue, the pipes, the line
state, the snoop and the fill unit, and the fourth after further changes to
the fill unit, the line state and the rename output. The testbench passed
on the RTL of the third and fourth netlists. Placement with the same
netlist and settings repeats exactly (run 4, built again through the make
fragments, gave the same databases).

====  ========  ============================================  ========  ========  =======  =====  =====
run   netlist   flow                                          WNS (ps)  TNS (ns)  cells    SLVT   RVT
====  ========  ============================================  ========  ========  =======  =====  =====
0     first     floorplan repair on wire-load models          -156.7    -8.8      98,318   8.5%   70.7%
1     first     floorplan strips synthesis buffers only       -110.1    -31.5     100,233  8.6%   56.8%
2     second    as run 1                                      -108.8    -51.5     98,641   6.0%   58.9%
3     second    repair may not choose RVT                     -113.1    -59.6     96,929   6.3%   3.3%
4     second    setup repair after placement                  +21.2     0.0       96,736   10.8%  3.1%
8     third     as run 4                                      +20.9     0.0       98,901   5.2%   4.3%
9     fourth    as run 4                                      +59.1     0.0       98,032   7.9%   5.4%
11    five-row  as run 4                                      +45.3     0.0       79,979   7.2%   6.9%
12    five-row  macros on the M4 tracks, legal macro gaps     +23.1     0.0       80,470   6.7%   6.8%
13    five-row  macros snapped to the row grid                +37.1     0.0       79,834   7.4%   6.8%
====  ========  ============================================  ========  ========  =======  =====  =====

Runs 11 to 13 place the five-row netlist (``QUEUE_ROWS`` = 5). Hold at the
slow corner was +8.3, +9.8 and +7.9 ps. The setup figures differ by the
placer's own scatter, because the macro moves of runs 12 and 13 are under
3 um and the worst paths stay in ``u_queue.u_rowalloc`` and ``u_regs``.

Before setup repair, after global placement, run 8 stood at -22.0 ps and
-0.1 ns and run 9 at -71.0 ps and -2.4 ns, so the RTL changes and the
placement repair each account for part of the gain since run 3. Hold at the
slow corner was met in every run (+8.3 ps in run 9).

Causes and fixes
----------------

**Vt.** With ``REMOVE_ABC_BUFFERS = 0`` the stock floorplan step runs
``repair_timing`` before any cell has a place, on wire-load models. In run 0
it resized 69,194 cells, 63,078 of them by Vt, and left 15,217 of the 15,695
flops as ``SDFHx1_ASAP7_75t_R`` after the scan swap, although synthesis had
made every flop LVT. The floorplan now only strips the synthesis buffers
(``REMOVE_ABC_BUFFERS = 1``). That removes all of them (1,211, 820, 399
and 394 in the four netlists), which changes nothing downstream, because
timing-driven global placement strips every buffer in any case and builds
the trees anew. Run 1 then showed that timing-driven placement itself moved
about 48,000 LVT gates to RVT. Synthesis uses RVT for inverters and buffers
only, so RVT stays loaded for those cells but is added to the cells that
repair may not choose (``PNR_DONT_USE`` in ``flow/flow.mk``). Every flop is
now LVT, and SLVT stays well under its limit of 28%.

**Barred cells.** The 2,668 ``INVxp33`` and ``INVxp67`` cells (and 887
``NAND2xp67`` and ``NOR2xp67``) of run 0 came from the same floorplan
repair. The stock floorplan step sets no dont-use list, which only the later
steps read, so that repair was free to take the platform's barred sizes.
Without it no barred cell is placed.

**Scan check.** The chains were whole after repair. Traced from each
``scan_in``, the DEF of run 0 had all 15,995 scan flops on 32 chains, but
repair had put up to nine buffers and inverters between two flops, and the
check gave up after six. It now follows any number of them and stops only
where a net reaches more than one unvisited scan input. Run 8 showed a
second gap: repair sized some inverters on the chains up to clock inverters
(85 ``CKINVDCx12`` to ``CKINVDCx20`` in run 8, 9 in run 9), which the
check did not count as repeaters, so it reported 28 of 32 chains. It now
does.

**Setup repair.** The stock flow repairs setup only after the clock tree.
Before run 4 the placed netlist therefore kept the sizes that synthesis
chose without wires, as in this path of run 3 (fanout, capacitance in fF,
slew and delay in ps)::

    21   29.0  185.3   80.2  173.0 ^ rebuffer8272/Y (INVx2_ASAP7_75t_L)
     6   18.4  200.9  134.0  335.6 v rebuffer8273/Y (INVx1_ASAP7_75t_L)
     6   17.5   88.8   94.2  439.7 v _085187_/Y (AND2x2_ASAP7_75t_L)
     2   17.0  162.7  111.9  552.0 v _085282_/Y (AO221x1_ASAP7_75t_L)

``flow/repair_place.tcl`` now runs setup repair on placement parasitics
after the stock design repair (``POST_RESIZE_TCL``), and detailed placement
legalizes the result. In run 9 it resized 21,794 cells (13,011 of them by Vt,
in both directions) and rebuilt 648 cones of logic, so the equivalence
check of a placed netlist takes longer.

**Macro stacking.** The third netlist made the core 0.81 um taller, and the
floorplan stopped with MPL-0041: a branch macro of bank 1 overlapped its tag
macro. Bank 1 is placed from the north edge, and its positions snap to the
2.16 um grid away from that edge, each on its own, so the tag macro moved
down by 1.26 um and the branch macro below it by only 0.30 um. The branch
macros are now placed against their tag macros as placed.

**Macros off the M4 tracks.** Up to run 11 every macro was placed on a
2.16 um grid from the core origin, where rows and M4 tracks coincide. That
puts the M4 pins of an unflipped macro on a track, but the pins of a
fakeram LEF lie 12 nm above a track multiple (offset 12 nm, pitch 48 nm),
and a flip about the x axis turns that into 36 nm. The ten macros of bank 1
(R180 and MX) therefore had every M4 pin 24 nm off the tracks, and global
routing found no access point for 2,922 pins. ``flow/floorplan.tcl`` now
reads the M4 track pattern from the block and each master's pin offset from
its LEF geometry, for the flip in use, and shifts the macro by less than one
pitch (up in bank 0, down in bank 1) so that the pins land on a track. The
script then checks every M4 signal pin of the 20 macros against the tracks
and stops if one is off. In run 12 the bank-1 macros moved down 24 nm, and
``make check-floorplan`` (check ``macro tracks``) found no pin off track.

**Macro gaps.** Each macro was snapped to the 0.108 um grid on its own, so
``u_tag1`` and ``u_data0`` ended 14 nm apart and ``u_data3`` and
``u_data1``, which were meant to abut, 20 nm apart. The supply pins of a
fakeram stop 48 nm inside its edge, and the obstruction covers the whole
edge, so both gaps broke the 72 nm wide-metal spacing of M4 (10 router
violations and 1,116 markers of the full check). The floorplan now places
each macro from its western neighbour as placed, at least one gap away. The
gap is the largest spacing of the layers that the macros obstruct, read from
the technology (72 nm), rounded up to the 0.108 um grid, so 0.108 um.
``make check-floorplan`` fails any pair closer than 72 nm that does not abut
(check ``macro gaps``), and ``make check-floorplan-macros-bad`` runs it on
``tests/cases/floorplan_macros_bad.def``, which has one macro 24 nm off the
tracks and one pair 20 nm apart.

**Row grid.** With the 2.16 um grid, bank 1 lost up to 2.1 um at the north
edge and again between its tag and branch macros, so the gap between the
column halves, where the compare channel meets the spine, was 9.8 um in run
12. Global routing left its last overflow there (see ``runs/route.rst``).
Run 13 snaps each macro to the row height (0.27 um) before the track shift,
which makes that gap 13.0 um and the spine between the data halves 23.2 um
(21.8 um in run 12).

**High-fanout inputs.** ``scan_en`` reaches its 16,006 scan enables through
389 buffers and inverters in run 4, 20 levels deep with at most 129 loads on
a net. The functional constraints hold it at 0, so repair leaves its limits
to the design repair, and a second design repair with the case lifted found
no net over a slew or load limit. ``ren_ready`` passes its port buffer into
an SLVT tree of inverters and buffers. Macro placement and the channel
blockages were left as they are, because no path fails after repair.

Worst paths by unit
-------------------

Failing endpoints by unit in run 3, before setup repair, from
``build/pnr/3_place.timing.units``:

=============================  =========  ========  ========
unit                           endpoints  WNS (ps)  TNS (ns)
=============================  =========  ========  ========
``g_bank[*].u_line_state``     649        -107.9    -36.0
``u_fill.slots_q``             843        -113.1    -20.1
``u_queue.u_rowalloc``         47         -104.3    -2.4
``u_fill.kinds_q``             12         -70.2     -0.4
``u_lookup_in``                9          -72.9     -0.4
``g_bank[*].u_pipe``           9          -38.8     -0.2
=============================  =========  ========  ========

The worst path of run 0 ran from the pipe's ``th_block`` register into
``u_fill.ways_q`` (-156.7 ps) and began with an RVT flop, 146 ps from clock
to output. In run 3 the line state was reached from ``u_snoop.match_next``
through undersized inverters, and the fill unit's slot registers from the
eviction inputs (380 ps of input delay) through a far load. Before setup
repair in run 9 the row allocator still failed by up to 71.0 ps (36
endpoints, -1.8 ns) and the line state by 58.8 ps (15 endpoints). After it
no endpoint fails, and the paths closest to failing are, by unit:

=============================  ==========  =======================
unit                           WNS (ps)    endpoints under 110 ps
=============================  ==========  =======================
``u_queue.u_rowalloc``         +59.1       43
``u_fill``                     +71.4       12
``g_bank[*].u_pipe``           +78.6       70
``u_lookup_in``                +84.1       2
``icb_out`` outputs            +87.6       7
``u_snoop``                    +90.7       29
``u_queue.u_rename_out``       +97.3       22
=============================  ==========  =======================

Congestion
----------

The routing estimate of global placement in run 9 ended with the top 1% of
the routing cells at 1.28 of the target and the top 5% at 1.15 horizontally
and 1.11 vertically (1.18, 1.08 and 1.07 in run 8). The layout picture
(``build/pnr/placed.png``, drawn by ``flow/picture.tcl``) shows the cell density over the macros and channels.
The east region with the queue and the west strip are the densest, and the
blocked pin channels and the bus channel stay nearly empty.

Checks
------

``make check-floorplan`` passed every check on runs 8 and 9: aspect,
utilization, macro count and placement, keep-outs, pin edges, scan chains
(32 whole, 16,716 flops, none off a chain), chain balance, Vt mix, barred
cells, routing and power layers, spare share and spare reach. ``make
check-floorplan-bad`` fails as intended, with the new Vt mix check
(SLVT 42.9% against 28%) and barred-cell check (``INVxp33_ASAP7_75t_SL``)
among the failures.

``make early`` passed on runs 4 and 9 (lock, placement taps, exceptions,
constrained and sdc) with SIGNOFF PARTIAL, the best verdict of an early
run. On run 9 it timed 79,030 endpoints in 8.5 minutes.

What failed or went unchecked
-----------------------------

On runs 11 to 13 ``make check-floorplan`` passed every check, the two new
macro checks included, and ``make scan-shift`` passed (32 chains over 457
cycles). The early sign-off check and the equivalence check of the placed
netlist were not run on them.

``save_image`` wrote no file under ``openroad -gui`` with an offscreen
display (GUI-0078), so the picture is drawn without the GUI and its display
settings are passed to ``save_image`` itself.

The early check of run 8 was stopped from outside after 48 s (exit 143)
and not repeated, because run 9 replaced that layout. ``make ci-gate``
fails on run 9, because ``signoff/pending`` still lists
``placed_setup_wns`` and nothing fails under that row any more.

Not run: the clock tree, routing, timing at the fast corner and hold after
the tree, a global route to judge the congestion, and the equivalence check
of the placed netlist.
