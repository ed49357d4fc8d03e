B-step trial
============

Before the last A0 layout, the two B0 changes were planned on the spare
cells of route run C11, to see whether the spare provision serves them.
``scripts/eco_b0.py`` finds every net by register name or by function and
assigns each new gate to the nearest free spare of its kind. It writes the
edits for the layout database (``flow/eco_b0.tcl``) and, for the equivalence
check, the netlist with the edits applied.

Priority at the A-stage arbitration
-----------------------------------

The arbitration reads ``head_valid[0]`` through four two-input gates whose
function depends on ``head_valid[0]`` and the bank bit alone (``want[0][b]``
and their complements). B0 gives those four gates the gated valid
``head_valid[0] & !(prio & head_valid[1] & same bank)``. The occupancy logic
(head and tail registers, ready) keeps the register itself. The priority
register toggles when a conflict meets a bank that takes a lookup, which is
seen as a change of bit 0 of either stream's sequence number.

The change takes 12 spare cells (four XOR2, a flop, NOR2, AOI21, NAND3,
two NAND2 and two inverters), all within 17 um of the nets that they join.
The paths through ``head_valid`` and the bank bits had 87 ps (stream 1) and
146 ps (stream 0) of setup slack at the slow corner in C11, against the
three gates (about 60 ps) that the gated valid adds.

Snoop status bit
----------------

A snoop clears whole blocks, so a block that a pipe holds loses a line
exactly when its first line is cleared. For each bank and each of T hold
and D the bit needs a six-bit set compare with the snoop's row set, a mux of
the registered clear mask at the block's first way, and the hold valid
(18 cells), and the register interface needs the word-3 decodes, the clear
pulse, the status register and the read-data merge. With the A0
register-address decodes not present as separate nets, that is about 100
spare cells, 24 of them XOR2 and 8 NOR3, most of them between the pipes' T
hold and D registers (x = 93 to 98 um) and the snoop unit.

C11 had one XOR2 in each group of 24 and no NOR3, and no group at the pipes'
registers. The plan stopped there (``no spare NOR3x1 left``).

Change to A0
------------

The spare groups keep their size and grid, and their contents change to
three flops, three XOR2, three AOI22, two OAI22, two each of NOR2, NAND2,
NAND3, NOR3 and AOI21, and one each of OAI21, inverter and buffer. Two
focus pairs of groups are added, at the pipes' T hold and D registers and
at the snoop unit. The count goes from 1,440 spare cells in 60 groups to
1,536 in 64.

Trial on run F1
---------------

With the new provision, the planner put both changes on the spare cells of
run F1 (the A0 layout built by ``make signoff``): 130 spare cells, 17 um
from the nets that they join on average and 52 um at most. The edits were
routed by ``flow/eco_b0.tcl`` with only the touched nets unrouted. The
first detailed routing pass stopped at 49 violations, all on M6 at the
crowded mouth of the compare channel (x = 45 to 51 um, y = 80 to 89 um), so
the script now unroutes the nets that the remaining violations name and
routes again. The next run ended with 0 violations in its first pass.

The routed trial missed timing badly at the slow corner (the flow's final
report, parasitics extracted):

.. code-block:: text

   spare_6_1/D (SDFHx1_ASAP7_75t_L)                     1261.43 2244.79 -983.36 (VIOLATED)
   spare_57_2/D (SDFHx1_ASAP7_75t_L)                    1271.98 1879.10 -607.12 (VIOLATED)
   u_queue.u_rowalloc.second[12]$_SDFF_PP0_/D          1251.57 1701.87 -450.29 (VIOLATED)

* The status register (``spare_6_1``) was set from the snoop unit's clear
  mask before it is registered, which arrives at 1,390 ps, and then through
  eight x1 spare gates over up to 50 um of wire. The status bit is
  therefore rebuilt from registers only, on the clear cycle, with one
  pipeline register (specification, section "B-step").
* The priority register and the allocator paths ran through the gated
  valid, which drove every reader of ``head_valid[0]`` from one AOI21x1 over
  long wires (70 pins over the slew limit). The gated valid now enters the
  register's repeater tree at its root, next to the register, and the tree's
  own buffers drive the readers. Scan inputs in the tree stay on the
  register's value, so the chains still shift. The toggle of the priority
  register lost two stages.

A second trial on F1 with the gated valid at the tree root routed with 0
violations in its first pass and took the priority paths from -607 ps to
about -130 ps. What is left of them:

.. code-block:: text

   clockgate$_1215/ENA (ICGx1_ASAP7_75t_L)              1190.71 1320.67 -129.95 (VIOLATED)
   g_bank[1].u_pipe.at_fb$_DFFE_PP_/D                   1265.69 1393.88 -128.19 (VIOLATED)
   u_snoop.ls_s_clr_mask[41]$_SDFF_PP0_/D               1255.26 1378.55 -123.29 (VIOLATED)
   u_queue.u_rowalloc.second[12]$_SDFF_PP0_/D          1251.58 1351.78 -100.20 (VIOLATED)

The load enable of stream 0's head registers is corrected after it is
computed, late in the cycle, by two x1 stages that drive all eight clock
gates, where the enable's own repeater tree should do it. The clear-mask
registers carry the old status compare as extra load. The tag-compare and
allocator ends are the gated valid's two stages on paths that had 140 to
150 ps of slack. The status register (-970 ps) waits for the rebuilt
status logic.

A third trial built the status bit as it now stands, from registers only
with one pipeline register (141 spare cells, 16 of them flops). It routed
with 0 violations after a second pass on the 61 nets that the first left
with violations, and took the status path from -970 to -159 ps. The rest
of that path is placement: the planner gave the hold-valid NAND2 of bank 0
a spare in the group at the AXI4-Lite registers (x = 60, y = 12 um) and a
NOR3 one at x = 18, y = 114 um, because the groups near the pipes had run
out of those kinds, and the two x1 cells then drove 32 and 24 fF with 421
and 332 ps of slew:

.. code-block:: text

   spare_59_14/Y (NAND2x1_ASAP7_75t_L)    31.71 fF  421.51 ps  164.15 ps
   spare_3_17/Y (NOR3x1_ASAP7_75t_L)      24.11 fF  331.63 ps  325.56 ps
   spare_58_1/D (SDFHx1_ASAP7_75t_L)      1248.65 1407.15 -158.50 (VIOLATED)

A fourth trial let spare gates of other kinds stand in where they lie at
least 10 um nearer (a NOR3 with two inputs joined for a NOR2, an AOI22 with
its B pins joined for an AOI21, and the like), and corrected the head
registers' load enable ahead of its last inverter, driving the eight clock
gates through a spare buffer. The clock-gate ends left the list, the status
register improved to -124 ps, and the worst end is now the priority
register at -158 ps, through the gated valid and the allocator's load
enables.

======================  ==========  ==========  ==========  ==========  ==========
figure (slow corner)    F1 (A0)     B0 trial 1  B0 trial 2  B0 trial 3  B0 trial 4
======================  ==========  ==========  ==========  ==========  ==========
setup WNS               +14.3 ps    -983.4 ps   -970.4 ps   -158.5 ps   -157.8 ps
setup TNS               0           -51,148 ps  -8,712 ps   -5,651 ps   -5,222 ps
hold WNS at FF          +9.0 ps     +7.2 ps     +9.4 ps     +8.6 ps     +9.0 ps
slew violations         0           70          64          58          54
router violations       0           0           0           0           0
======================  ==========  ==========  ==========  ==========  ==========

XOR and frozen check of the third trial
---------------------------------------

``make xor`` compared the GDS of the third trial with F1's, layer by layer
(``scripts/gds_xor.py``, 173 s on 4 threads). Every difference lies on M2
to M7 and the vias V1 to V6. No cell was added, removed or moved, and the
base layers, M1, M8, M9 and their vias are equal (excerpt, the base layers
other than the gate and V0 left out):

.. code-block:: text

   first  F1, final.gds
   second B0 trial 3, final.gds
   item                          first     second   differ  verdict
   cells                           212        212        0  ok
   via cells                        22         22        0  ok
   placed cells (top)           211622     211622        0  ok
   layer      name       kind          xor um2  polygons  texts  verdict
   7/0        GATE       base         0.000000         0      0  ok
   18/0       V0         base         0.000000         0      0  ok
   19/0       M1         routing      0.000000         0      0  ok
   19/251     M1.PIN     routing      0.000000         0      0  ok
   20/0       M2         routing     48.431232     10789      0  ok
   21/0       V1         routing      1.118844      3457      0  ok
   25/0       V2         routing      5.745168     17732      0  ok
   30/0       M3         routing    101.881224     14752      0  ok
   35/0       V3         routing      4.872960     11280      0  ok
   40/0       M4         routing    100.090056     10338      0  ok
   45/0       V4         routing      5.218560      9060      0  ok
   50/0       M5         routing    266.019888     12578      0  ok
   55/0       V5         routing     11.613696     15122      0  ok
   60/0       M6         routing    183.520256     11772      0  ok
   65/0       V6         routing      7.999488      7812      0  ok
   70/0       M7         routing    193.659904      3979      0  ok
   75/0       V7         routing      0.000000         0      0  ok
   80/0       M8         routing      0.000000         0      0  ok
   85/0       V8         routing      0.000000         0      0  ok
   90/0       M9         routing      0.000000         0      0  ok
   PASS every difference lies on routing metal and vias

Sign-off's ``frozen`` check, run alone on the same trial against F1's DEF,
found no change to placement, base layers, pins, pin order, outline or
clock tree (``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` all 0, 3,966 nets rerouted). Its first configuration named
M1 to M7 under ``layers``, which holds the layers that must not change, and
so failed on every rewired net. The configuration now freezes the supply
layers above M7 instead (V7, M8, V8 and M9), and the check alone then
passed on the same trial:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 231 s

The priority register's end is the toggle: the head registers' load
enables arrive at about 1,220 ps, and four spare stages (AOI22, NOR2, XOR2,
NAND2, two of them 15 um away) follow them. Registering the toggle itself
(``pending <= conflict & taken``, ``prio <= prio ^ pending``) and serving
the stream that ``prio ^ pending`` names keeps the alternation exact, and
leaves two stages after the enables.

Trials 5 to 15 on F1
--------------------

Trial 5 retimed the toggle as above and placed each gate by wire length,
and missed by 230 ps: the gated valid now waited for ``head_valid[1]``,
whose register drives 52 um of wire in A0 and is valid only 242 ps after
the clock edge at its true polarity. No arrangement of spare gates that
reads it meets the 599 ps by which the gated valid must reach the root of
the valid's repeater tree (136.5 ps of slack in F1 at ``at_fb`` of pipe 1).

The arbitration was therefore changed in the RTL patch (specification,
section "B-step"): a head of stream 1 that lost a conflict wins the next
one, which one register, ``wait1``, records. It implies a valid head of
stream 1, so the yield of stream 0 is ``wait1`` and the bank compare alone,
one XOR2 and one OAI21 after the registers. Back-to-back conflicts still
alternate, and the B0 bench (which rebuilds ``wait1`` from the responses)
passes, while the RTL with the free-running priority bit fails eleven of
its twelve runs.

The later trials each fixed what the previous one's paths showed:

* Trial 6: the head-valid register's QN drove the whole new logic and a
  scan input 95 um away (239 ps). It now drives one inverter, a copy drives
  the rest, and the scan inputs hang on a buffer of their own.
* Trial 7: the planner moves and swaps gates between spares while the
  weighted wire length falls, after the first choice by centroid.
* Trials 8 to 10: a weak spare gate that drives a new net over 40 um gets
  a spare buffer beside it, and a net of A0 that new gates read over 30 um
  from its driver gets one beside the driver (``_068585_``, an INVx1 of the
  T hold block's way bit, had 487 ps of slew with four new readers).
* Trial 11: the way multiplexers of the snoop compare may use AOI22 or
  OAI22 with the select pins swapped, which gives the compare near the
  pipes enough cells. The set compare joins the pipe terms in one NAND3.
* Trial 12: a spare flop's scan successor costs its wire as well, so the
  ``wait1`` flop moved to a spare whose successor is near (its QN had
  carried 20.7 fF).
* Trials 13 and 15: buffers up to 25 um from their driver, a buffer after
  each set compare, and weights that keep the late corrections of the head
  registers beside their flops. Trial 14 weighted long wires by their
  square, moved the ``wait1`` update 38 um from its flop and was dropped.

======  ============  ============  ============  ==========
trial   setup WNS     setup TNS     hold WNS FF   slew viol.
======  ============  ============  ============  ==========
4       -157.8 ps     -5,222 ps     +9.0 ps       54
5       -230.5 ps     -15,258 ps    +9.5 ps       53
7       -33.5 ps      -118 ps       +7.7 ps       30
11      -28.8 ps      -293 ps       +8.7 ps       14
13      -2.5 ps       -2.5 ps       +8.7 ps       2
15      -2.2 ps       -2.2 ps       +8.8 ps       1
======  ============  ============  ============  ==========

The figures are the flow's final report on each trial (slow corner for
setup, parasitics extracted), every trial routed with 0 router violations.
Trial 15 uses 162 spare cells and moves 15 pins of A0 cells. Its one
setup miss is ``ready_q[0]`` (-2.2 ps), the A0 next state through the
inverter and AOI21 that keep stream 0's ready low while it yields, and its
one slew miss is the input of ``rebuffer5756``, an A0 net that the router
drew 166 um long around the new wires, against 87 um in F1.

Two more trials were not kept. Trial 16 let NAND3 and NOR3 stand in for
inverters, which moved many gates and cost 53 ps at ``at_fb``. Trial 17
kept trial 15's plan and routed again every untouched net that the router
had drawn a third longer than in F1. That cured ``rebuffer5756`` but pushed
two other nets over the slew limit (455 ps at ``rebuffer7836``), so the
step was dropped. Sign-off's own timing of trial 15 then passed both
(section "B0 on trial 15" of the sign-off record), as its extraction
reads a few picoseconds better than the flow's report, as it did on F1.

Trial 15's GDS against F1's (``make xor``, 188 s on 4 threads) differs
only on M2 to M7 and V1 to V6, and every other layer is equal:

.. code-block:: text

   60/0       M6         routing    119.660832      6785      0  ok
   65/0       V6         routing      4.342784      4241      0  ok
   70/0       M7         routing     97.315776      2178      0  ok
   75/0       V7         routing      0.000000         0      0  ok
   PASS every difference lies on routing metal and vias

Priority bit on F1, trials 18 to 28
-----------------------------------

Release 1.0's ``wait1`` rule gave two successive conflicts to stream 0
whenever stream 1's waiting head issued alone between them, so B0 now keeps
the priority bit ``turn`` and the register ``turn1_held`` (specification,
section "B-step"). The yield reads ``turn1_held`` exactly as it read
``wait1``, so the tag-address path keeps its two gates, and the new gates
lie on the paths into the two flops. In F1 the D input of
``head_valid[1]``, which ``turn1_held`` reads, had 152 ps of slack, and
``wait1``'s D in release 1.0's B0 had 103 ps.

The paths that decided each trial, from the flow's final report and an
analysis of the same database with its own parasitics:

* Trial 18 put the toggle's OAI22 25 um from stream 0's load enable, on the
  net that also times ``ready_q[0]`` and ``tail_valid[0]`` (12.6 fF
  against 6.9 fF in release 1.0), and the toggle's XOR2 drove three pins at
  115 ps of slew. The ``turn1_held`` flop sat in the group north of the
  arbitration, and the planner put the yield's OAI21 on an OAI22.
* Trial 19 weighted the new gates like the late corrections and kept
  stand-ins with joined inputs off the late nets. The flop went back beside
  the yield (``spare_57_0``).
* Trial 20 built each flop's next state as one multiplexer on the taken
  conflict, with both polarities of it from both polarities of the load
  enables. The two flops reached +68 and +77 ps, and the worst ends moved
  to ``ready_q[0]`` (-5.7 ps) and ``head_drop[0]``, whose A0 nets now
  carried the new taps.
* Trials 21 and 22 read only the enables' true nets, and folded the
  correction of ``ready_q[0]`` into the reset input of the AOI211 that
  forms its next state in A0, so that its late input passes no new gate and
  its hold buffer stays (55 to 57 ps of setup slack from then on). The
  worst end became the snoop unit's registered clear mask (-8.2 ps): the
  copy of ``row_set[0]`` sat 37 um from its register, whose weak QN then
  drove 14.7 fF.
* Trial 23 pulled the copies to their registers by making the set
  compares' copy inputs cheap, which stretched the status compare to
  -23.7 ps. Trial 24 weighted only the copies' D taps instead, and missed
  by 1.0 ps at ``turn1_held``.
* Trials 25 and 26 brought stream 1's enable, which lies about 90 um away,
  in both polarities, and two nets of A0 that the router then drew around
  the new wires missed by 14 and 18 ps: the branch macros' write data
  from ``_081045_`` went from 7.7 fF to 31.3 fF and 403 ps of slew.
* Trial 27 routes again, after the first detailed route, every untouched
  net that came out more than twice as long and at least 20 um longer
  than in F1 (two nets). Its worst end was ``u_fill.tag_match_q[1]``
  (-3.7 ps, 57.7 ps in F1), whose driver's net had grown from 64 um to
  121 um, under the threshold. Trial 28 takes nets half as long again and
  15 um longer, for up to three rounds. The rounds routed 3, 5 and 2 nets
  again in under a minute each, and the flow's report met setup and hold
  with no pin over the slew limit.

======  ============  ============  ============  ==========
trial   setup WNS     setup TNS     hold WNS FF   slew viol.
======  ============  ============  ============  ==========
18      -16.3 ps      -32.6 ps      +9.1 ps       4
19      -4.5 ps       -12.2 ps      +8.9 ps       0
20      -5.7 ps       -9.1 ps       +9.1 ps       5
21      -8.4 ps       -15.6 ps      +9.3 ps       5
22      -8.2 ps       -49.9 ps      +9.4 ps       0
23      -23.7 ps      -24.9 ps      +9.0 ps       2
24      -1.0 ps       -1.0 ps       +9.1 ps       1
25      -14.3 ps      -28.4 ps      +9.2 ps       6
26      -18.0 ps      -18.0 ps      +9.3 ps       2
27      -3.7 ps       -3.7 ps       +9.3 ps       0
28      +3.1 ps       0             +9.2 ps       0
======  ============  ============  ============  ==========

Every trial routed with 0 router violations, and the equivalence checker
proved the planned netlists of trials 18, 20 and 22 equal to the patched
RTL before their layouts ran. Trial 28 uses 177 spare cells and moves 15
pins of A0 cells. On it:

* the flow's report at the slow corner ends at ``turn1_held``'s D with
  +3.1 ps, and the new registers' hold slack at FF is 37 ps or more
  (``ready_q[0]`` 37.2 ps from ``lkp0_valid``, with its A0 hold buffer
  kept), against A0's own worst of +9.2 ps;
* ``make b0-equiv`` proved the routed netlist equal to the patched RTL
  (``EQUIVALENT``, certificate accepted);
* ``make b0-scan-shift`` shifted all 32 chains (``SCAN PASS``, 12,521
  flops);
* ``make xor`` found differences only on M2 to M7 and V1 to V6 (256 s on
  4 threads):

.. code-block:: text

   50/0       M5         routing    168.110184      8048      0  ok
   60/0       M6         routing    122.697664      6744      0  ok
   70/0       M7         routing    100.689568      2145      0  ok
   75/0       V7         routing      0.000000         0      0  ok
   80/0       M8         routing      0.000000         0      0  ok
   PASS every difference lies on routing metal and vias


B0 on the recovered A0, trials 29 and 30
----------------------------------------

Release 1.2's A0 takes out most of F1's hold buffers (route run G3,
``hold.rst``). ``make b0`` planned the unchanged B0 patch again on each new
A0 with the same planner and settings as trial 28.

* Trial 29, on route run G2, used 177 spare cells, moved 15 pins of A0
  cells and routed 337 nets again. The flow's report met setup (+6.8 ps at
  the slow corner) but missed hold at FF by 9.2 ps, from
  ``u_fill.br_q[9]`` through ``_085911_`` to the write data of
  ``g_bank[0].u_pipe.u_branch1.u_macro``. That path has no hold buffer in
  G2. There the net ``_085911_`` carried 36.1 fF and its wire alone took
  55.6 ps, for +39.5 ps of hold slack. The ECO routed it again among the
  nets named by the first pass's violations, and it came out at 15.1 fF
  and 8.3 ps. B0 may add no delay cell, so this trial was not kept.
* Trial 30, on route run G3, used 177 spare cells, moved the same 15 pins
  and routed 337 nets again, with 0 router violations. The flow's report
  meets setup by 5.5 ps, at ``g_bank[1].u_pipe.at_fb`` from
  ``u_lookup_in.head_addr[53]`` as in trial 28, and hold at FF by 10.1 ps,
  at ``g_bank[1].u_pipe.d_block[45]`` from ``th_block[45]``, an A0 path.

=======  ========  ============  ============  ============  ==========
trial    A0        setup WNS     setup TNS     hold WNS FF   slew viol.
=======  ========  ============  ============  ============  ==========
29       G2        +6.8 ps       0             -9.2 ps       0
30       G3        +5.5 ps       0             +10.1 ps      0
=======  ========  ============  ============  ============  ==========

On trial 30:

* sign-off's ``slack`` and ``electrical`` checks alone gave +18.3 ps of
  setup (``turn1_held``'s fan-in at ``at_fb``, as in the flow's report),
  +5.9 ps of hold at FF (``evict_slot[225]`` to ``u_fill.line_slot_q[225]``,
  the same A0 port path as A0's own worst) and a worst slew of 0.2736 ns
  at ``spare_14_7/B2``;
* ``make b0-equiv`` proved the routed netlist equal to the patched RTL
  (``EQUIVALENT``, certificate accepted);
* ``make b0-scan-shift`` shifted all 32 chains (``SCAN PASS``, 12,521
  flops);
* ``make xor`` against G3 found differences only on M2 to M7 and V1 to V6
  (122 s on 4 threads), and ``make xor-bad`` failed on its planted
  polygon as it must:

.. code-block:: text

   50/0       M5         routing    174.785832      8176      0  ok
   60/0       M6         routing    130.325152      6829      0  ok
   70/0       M7         routing    102.395488      2180      0  ok
   75/0       V7         routing      0.000000         0      0  ok
   80/0       M8         routing      0.000000         0      0  ok
   PASS every difference lies on routing metal and vias

Trial 29 shows a weakness that stays: an A0 path whose hold rests on a
long wire can lose it when the ECO's router draws that wire again. The
trim stage leaves such paths with no hold buffer, and B0 can only take
the route as it comes. Trial 30 met hold, and no check looks for such
paths before the ECO is routed.

What was not done
-----------------

Trials 18 to 28 read F1 from the build folder of the clean checkout that
signed A0 off, not from a fresh ``make signoff``. The release runs since
then build B0 by make from a clean checkout end to end (``signoff.rst``).
Trials 29 and 30 were built by ``make b0`` in the working build, on A0
layouts that ``make`` had built from the committed scripts.

B0 on the mended A0, trials 31 to 40
------------------------------------

The mended RTL changes the lookup input, so B0's patch and its ECO were
planned again on each new A0 layout (``route.rst``, runs M1 to M4). The B0
patch follows the A0 mend: its conflict and yield use the heads that may go
(``head_go``), and ``turn1_held`` loads ``head_go_next[1]``. From trial 33
on, the patch also registers the heads' bank compare (``same_bank``, loaded
from the heads' next bank bits), because the bank bit of stream 1's head
lies about 100 um west of the arbitration in these layouts and its wire
alone cost over 100 ps in front of the yield. Every trial routed with 0
router violations and met hold at FF in the flow's report (+3.6 to
+10.1 ps). None met setup.

=====  ======  ====================================================  =========
trial  A0      change                                                setup WNS
=====  ======  ====================================================  =========
31     M1      the G3 plan, gating ``head_valid[0]`` with the        -223.6 ps
               occupancy corrections
32     M2      gating ``head_go[0]``, the corrections dropped        -150.8 ps
33     M2      registered bank compare                               -71.2 ps
34     M2      local complement of stream 1's load, event register   -153.7 ps
               by the snoop compare
35     M2      status term placed by the status register, set        -13.0 ps
               compares by the pipes
36     M2      set compares on the pipe registers' QN, multiplexers  -63.1 ps
               by their selects
37     M3      as 36                                                 -57.1 ps
38     M3      one NOR2 per inverter of ``head_go[0]`` in place of   -81.9 ps
               the inverter and OAI21
39     M4      as 38                                                 -107.6 ps
40     M3      as 37, the committed script (repeats it exactly)      -57.1 ps
=====  ======  ====================================================  =========

The paths that limit them:

* Trial 31: ``head_addr[53]`` (x = 31 um) through the bank compare, the
  deferred-head corrections and their x1 spare gates to ``ready_q[0]``
  (-223.6 ps) and ``tail_valid[0]`` (-79.3 ps), and the gated valid in front
  of the fill-buffer compare at A (``at_fb``, -159.1 ps).
* Trial 32: ``head_addr[53]`` (x = 15 um) through a tap buffer, 100 um of
  wire and the bank XOR to ``at_fb`` of pipe 1 (-150.8 ps).
* Trials 33 to 36: the D input of ``same_bank`` from ``lkp1_addr[5]`` or
  ``lkp0_addr[5]``, whose load value passes a hold buffer before it reaches
  the head register (up to -71.2 ps), the snoop status event register
  (-44.9 ps in trial 33), and the A0 path into ``u_snoop.ls_s_clr_mask[4]``
  (+17.9 ps in A0) lengthened by the ECO's wires around it (-16.3 ps in
  trial 34, -13.0 ps in trial 35).
* Trials 37 to 39: ``head_go[0]`` through the spare gates to ``at_fb``.
  The A0 slack of that path is about +45 ps in M3 (+107.4 ps in M2), and
  the spare gates and their wire add 100 ps or more. In trial 38 the QN of
  the x1 register, loaded by the new gates, took 134 ps.

The B0 change needs about 100 ps on the paths from ``head_go[0]`` through
the arbitration to the fill-buffer compare and the tag address, and A0 as
now laid out leaves 45 to 107 ps there, depending on the run. G3 left more,
which let trial 30 meet setup by 5.5 ps. Making room in A0 for it (a
stronger ``head_go`` register that the tree builder accepts, or a repair
margin on those paths) is the next work. B0 is not signed off, and none of
its later checks (``make b0-equiv``, scan shift, XOR, views, sign-off) was
run on trials 31 to 40.

B0 trials 41 and 42
-------------------

Trial 41 gave A0 room for B0 in the layout itself (route run M5,
``route.rst``). Every repair from placement on saw the paths that B0
lengthens as longer, through ``set_timing_derate -late -cell_delay 2.5``
on ``head_go[0]`` and ``-cell_check 4.0`` on ``head_go[1]`` and the heads'
bank bits, and both ``head_go`` registers were set to x4 after placement,
without the dont_touch that had stopped the tree stage in M4. The derated
delay of the x4 register's QN was beyond what the repairs could meet, so
they left the path, and the tree put ``head_go[0]`` on a leaf 52 ps later
than ``at_fb`` of pipe 1. The A0 slack of that path came to +49.5 ps, as
in M3. The committed B0 script on M5 missed by 236.1 ps, because the new
placement moved stream 1's bank bit and the load value of ``same_bank``
now crossed 70 um from a NAND2x1 (176 ps, 334 ps of slew), and five more
groups of paths failed.

Trial 42 is the committed B0 script on route run M6, the A0 that ``make``
now builds. It routed with 0 router violations and met hold at FF
(+3.7 ps), and missed setup at SS by 58.7 ps on the path that limits every
trial since 37:

.. code-block:: text

   u_lookup_in.head_go[0]$_SDFF_PP0_/QN (SDFHx1)      83.0   456.8
   spare_20_11/Y (NOR2x1)                             57.3   514.0
   spare_20_21/Y (OAI21x1)                            37.2   551.3
   rebuffer12641/Y (INVx1), A0's tree from here on     27.3   578.5
   ...
   g_bank[1].u_pipe.at_fb$_DFFE_PP_/D                        1286.6
   slack (VIOLATED)                                          -58.7

The other misses of trial 42 are the D inputs of the spare flops of
``same_bank`` and ``turn1_held`` (-8.3 and -6.8 ps) and four bits of
``u_snoop.ls_s_clr_mask`` (-5.6 to -0.4 ps). The flow's report also counts
seven slew violations. Its figures against trial 40:

=========================  ==========  ==========  ==========
figure (flow's report)     trial 40    trial 41    trial 42
=========================  ==========  ==========  ==========
A0 run                     M3          M5          M6
setup WNS at SS            -57.1 ps    -236.1 ps   -58.7 ps
setup TNS at SS            -74.1 ps    -991.3 ps   -86.1 ps
hold WNS at FF             +3.6 ps     +5.4 ps     +3.7 ps
router violations          0           0           0
=========================  ==========  ==========  ==========

Trials 31 to 42 tried four different ways to fit the change: gating the
heads' valids with the occupancy corrections (31), gating ``head_go[0]``
at the root of its tree with a registered bank compare (32 to 37, 40, 42),
one gate per inverter of that tree (38, 39), and room in A0 through derates
and a stronger register (41). None met setup. The limit is the same in
each: B0 puts two x1 spare gates and their wire, about 100 ps, in front of
A0's repeater tree of ``head_go[0]``, and the A0 layouts of the mended RTL
leave 45 to 107 ps on that path. B0 stayed listed in ``signoff/pending``
until trial 46 below.

The later B0 checks ran on trial 42 for the first time since release 1.2.
``make b0-scan-shift``, ``make xor``, ``make xor-bad`` and ``make views-b0``
passed. ``make b0-equiv`` failed twice before it passed:

* The polarities of the spare flops of ``turn``, ``turn1_held`` and
  ``same_bank`` could not be settled. Sampling their next states against
  the patched RTL left ``turn`` 4 and ``turn1_held`` 1 of 256 samples off
  under the best assignment, because the spare gates read a taken conflict
  from the load enable of the head register that ``turn1_held`` names, and
  the patch read ``a_ready`` of the bank, which agrees only in reachable
  states. The patch now reads the load enable (commit 3a62c2a). The B0 bench
  passes with it, and the rebased fault patches of the priority bit still
  fail it (``make b0-bench-bad``).
* The proof then ended inconclusive, with about 1,400 registers unpaired.
  Synthesis of the patched RTL folds the enable of the 96 head address
  registers into their data and names them ``$_DFF_P_``, which the routed
  netlist lacks, so the ladder paired none of them. Naming the reset did
  not help (inconclusive after 1,510 s). Such registers now take their row
  from A0's ladder (commit c309b97), and the checker gave EQUIVALENT
  (exit 0) on trial 42.

B0 trials 43 to 47
------------------

Trials 43 to 47 take out the two spare gates that every trial since 37 put
between ``head_go[0]`` and the root of its repeater tree. In A0 the
register's QN drives two inverters at the root (``rebuffer12641`` and
``rebuffer12642``), and through them the selects of the tag address and the
pop terms. B0 now leaves the inverters in place and moves their readers to
one spare gate each, which gives the inverter's value gated by the yield.
The first inverter then serves the readers that want the register's own
value (the conflict term and the gated complement for the register's other
readers). Every trial is the committed plan of its commit, built by ``make
b0`` on route run M6.

* Trial 43 made each root a NOR2 of the register's QN and a yield term,
  itself a NOR2 of the QN of ``turn1_held`` and of the bank compare. The
  path to ``at_fb`` of pipe 1 came to -23.9 ps (from -58.7 ps), but the
  bank compare's register lay 34 um away and its QN (12 fF, 120 ps) now
  started the path. The same plan added the repeaters below, and routed an
  A0 enable net of stream 1 from 35 to 48 fF, so that six clock gates'
  enables missed by up to 19.6 ps.
* Trial 44 made each root an AOI21 of the register's QN and the two yield
  terms through inverters, and held the yield's registers and gates by the
  register at the root. Its first layout ended with one open net: a detour
  round of the ECO left a router violation that no pass routed again, and
  only the extraction of the final report failed on it. The ECO now routes
  the violations of every round again and fails on a violation or an open
  net before it writes the database (``flow/eco_b0.tcl``). Built again, it
  missed by 25.9 ps through the inverter stand-in of ``turn1_held``.
* Trial 45 let both yield registers take the complement of their next
  value, so that their QN are the terms themselves and the AOI21 reads them
  with no inverter. The compare of the bank bits now reads stream 0's next
  bank in the true sense, one inverter later. A repeater made of two x1
  stand-ins on stream 1's bank wire cost the bank compare's D 83.3 ps.
* Trial 46 makes repeaters from spare buffers only and keeps the inverting
  copies of the yield registers in their group. It uses 183 spare cells and
  moves 13 pins of A0 cells. Its flow report misses by
  18.4 ps at ``at_fb`` (the QN of ``turn1_held``, 9.4 fF to a copy in the
  next group) and by 15.2 ps at the bank compare's D, with no pin over the
  slew limit.
* Trial 47 put ``turn1_held``'s copy on a NOR3 in the register's group and
  missed by 18.8 ps, so it was not kept.

The plan also gained three general rules. A load more than 80 um from its
driver reads a spare buffer placed on the way (trial 42's snoop event wire
of 230 um gave 557 ps of slew from one buffer). Where no spare buffer lies
near a register whose weak output new gates tap far away, two inverting
spares side by side copy it, which took the 360 ps of slew off the clear
mask register ``ls_s_clr_mask[38]`` and its A0 readers. A tap prefers a
buffer of a register's tree to the register's own output.

==========================  ========  ========  ========  ========  ========  ========
figure (flow's report)      trial 42  trial 43  trial 44  trial 45  trial 46  trial 47
==========================  ========  ========  ========  ========  ========  ========
setup WNS at SS (ps)        -58.7     -30.3     -25.9     -83.3     -18.4     -18.8
setup TNS at SS (ps)        -86.1     -231.0    -45.3     -93.4     -33.6     -38.6
hold WNS at FF (ps)         +3.7      +3.7      +2.5      +3.1      +3.0      +4.1
pins over the slew limit    7         7         10        2         0         0
spare cells                 163       172       173       193       183       183
router violations           0         0         0         0         0         0
==========================  ========  ========  ========  ========  ========  ========

The flow's report reads the extraction of the ECO stage, and sign-off
extracts the layout again. Sign-off's ``slack`` and ``electrical`` checks
alone on trial 46 gave +4.1 ps of setup at SS (``lkp0_addr[5]`` to the D
of the bank compare's register), +0.27 ps of hold at FF
(``u_regs.w_data_q[0]`` to the D of the status clear's spare register) and
a worst slew of 0.284 ns, so both pending rows of B0 were removed and the
whole sign-off was run on trial 46 (``signoff.rst``). On trial 46 ``make
b0-equiv`` gave EQUIVALENT (83 s), ``make b0-scan-shift`` shifted all 32
chains (``SCAN PASS``, 12,523 flops), and ``make xor`` against M6 found
differences only on M2 to M7 and V1 to V6 (102 s on 4 threads):

.. code-block:: text

   50/0       M5         routing    136.855104      6631      0  ok
   60/0       M6         routing    141.682016      7292      0  ok
   70/0       M7         routing     88.369184      2981      0  ok
   80/0       M8         routing      0.000000         0      0  ok
   PASS every difference lies on routing metal and vias

Trial 46 is the B0 layout that ``make b0`` builds.

Hold at FF on B0 is thin: +0.27 ps in sign-off, on a path from an AXI4-Lite
register on ``aclk`` to a spare register on ``clk`` whose wire the ECO
drew. The flow's report gives +3.0 ps for the whole design. No check looks
for such paths before the ECO is routed.

