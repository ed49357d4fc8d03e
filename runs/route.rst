Clock tree and routing
======================

These runs took the placed uoc2 through the clock tree, global routing,
detailed routing and the GDS merge. The placement was that of the first full
netlist (79,795 cells from synthesis, 15,995 register clock pins, 1,774 clock
gates and 20 SRAM macros), copied to ``build/route`` and run there with
``PNR_DIR=build/route`` on 8 threads, one flow run at a time. The placement
was being reworked at the same time, so the runs must be repeated on the next
one. The macros have a typical view only, so every figure that involves an
SRAM is an estimate.

Flow
----

``flow/route.mk`` continues from ``$(PNR_RESULTS)/3_place.odb`` and writes an
ODB (in the results folder) and a DEF (in ``$(PNR_DIR)``) after each stage.
The stage settings are in ``flow/route_config.mk``, which includes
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
delays count from the mean clock arrival, repairs setup and hold with the
flow's hold margin of 10 ps (on top of the 8 ps hold uncertainty), and
legalizes. Global routing derates each layer's capacity by its own share
(``flow/route_layers.tcl``) and runs up to 100 congestion rounds. ASAP7's
technology LEF has no antenna rules, so antenna repair is off. The final
stage gives M8 and M9 the extraction rules' resistance and reads the
extracted parasitics for each corner before its timing report.

``pnr-clock-report`` times the register and macro clock pins in one session
per corner, without derates, and fails (exit status 3) when a register on a
port path, or a macro clock pin, lies further from the registers' mean than
``CLOCK_PORT_LIMIT`` or ``CLOCK_MACRO_LIMIT`` (30 ps by default, or a share
of the period such as ``5%``). ``tests/cases/clock_skewed.def`` has two port
registers clocked through six buffers, 53 ps from the mean, and fails it.

Result
------

The second pass (B) is the current result. Slack is in ps, setup at the slow
corner and hold at the fast corner, each with 5% derates.

=================  ===========  ============  ============  ===============
figure             after tree   global route  routed        routed and
                                              (B)           extracted (B)
=================  ===========  ============  ============  ===============
setup WNS          -4.6         -78.1         --            -38.1
setup TNS          -8.8         -6,537        --            -1,028
hold WNS (fast)    +10.0        +10.1         --            +6.4
hold WNS (slow)    +16.7        +25.1         --            +23.6
hold buffers       5,881        3,088         --            --
overflow (tracks)  --           66            --            --
router DRC         --           --            10            10
cell area (um2)    15,352       15,829        15,829        15,829
=================  ===========  ============  ============  ===============

Detailed routing took 5.5 minutes and the whole chain from the placement
about 12. The utilization with macros is 67%. The worst setup paths after
extraction end in ``u_queue.u_rowalloc.second`` (-38 ps), the row
allocator's chained grant, which placement already showed.

Clock figures after extraction, without derates:

=======  ======  ==========  ============  ===========  ============  ===============
corner   clock   mean (ps)   registers     spread (ps)  port regs     macros from mean
=======  ======  ==========  ============  ===========  ============  ===============
slow     clk     388.1       363.9-419.6   55.6         363.9-409.1   -11.2 to +17.9
slow     aclk    374.4       363.9-379.1   15.2         363.9-379.1   --
fast     clk     249.4       228.9-273.0   44.1         228.9-265.3   -4.0 to +9.6
fast     aclk    234.3       228.9-237.5   8.6          228.9-237.5   --
=======  ======  ==========  ============  ===========  ============  ===============

Every port register lies within 24.2 ps of the mean, so the report passes at
30 ps. The ``aclk`` branch behind ``u_aclk_gate.u_icg`` arrives 14 ps (slow)
and 15 ps (fast) before the ``clk`` registers' mean. The tree has 2,638
buffers, 11 levels and 20 macro buffers.

Runs
----

=======  ==========  =======  =======  ========  ========  =====  =========
run      stage       WNS      TNS      hold      overflow  DRC    area
=======  ==========  =======  =======  ========  ========  =====  =========
A-cts1   4_cts       -47.6    -918     +10.0     --        --     15,369
A-cts2   4_cts       +2.2     0        +10.0     --        --     15,380
A-grt1   5_1_grt     stopped in pin access
A-grt2   5_1_grt     unusable                    16,019    --     --
A-grt3   5_1_grt     --       --       --        392       --     --
A-grt4   5_1_grt     -94.4    -13,603  +10.1     120       --     15,824
A-grt5   5_1_grt     -69.6    -4,076   +10.1     99        --     15,852
A-route  5_route     --       --       --        --        10     15,852
A-final  6_final     -35.3    -1,351   +5.1      --        10     15,852
B-cts    4_cts       -4.6     -8.8     +10.0     --        --     15,352
B-grt    5_1_grt     -78.1    -6,537   +10.1     66        --     15,829
B-route  5_route     --       --       --        --        10     15,829
B-final  6_final     -38.1    -1,028   +6.4      --        10     15,829
=======  ==========  =======  =======  ========  ========  =====  =========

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
was done to the tree's result, in B to the placement before the tree.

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
and 39,585 violations in the first round, 10 at the end).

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
is again a matter for the macro placement.

Clock tree after routing
~~~~~~~~~~~~~~~~~~~~~~~~

The tree is balanced on placement estimates, which put the spread of the
register clock pins at 20 ps. After routing it is 56 ps (B) at the slow
corner. In A it was 92 ps, with the late end on a leaf that drives nine
clock gates over 50 um of die (257 um of wire, 73 fF). A rebalancing of the
routed A tree on global-route parasitics, tried outside the flow, took the
skew from 141 to 83 ps but cost 12 ps of setup and 11 ps of hold, so it was
left out.

Not run
-------

The sign-off command was not run on these layouts. The flow's own drop
analysis (worst 33 mV on VDD) uses the flow's feed points, not the bumps that
sign-off takes. The runs used a placement that was replaced during the work,
with ``g_bank[1]`` moved by the script above, so neither the layout nor its
figures stand for the flow as committed until the macro placement is fixed.
