Ridgefield-UOC2 integration
===========================

``uoc2`` is a hard block with a die of 310.608 x 195.750 um. It has 3,454
signal pins on its four edges, 20 SRAM macros inside, and supply pins on the
M9 straps. Signals are routed on M2 to M7 and the power grid takes M8 and
M9. The behaviour at the ports is given in the *Ridgefield-UOC2 interface*,
and the block's construction in the *Ridgefield-UOC2 specification*. Every
figure below comes from the A0 layout of route run M6 and the B0 layout of
trial 46 on it, as ``make`` builds them at commit 89828c1 in the working
build and release 1.3 (commit bb3814d) rebuilt them byte for byte, and
from M6's whole sign-off run at commit 5bce5c9, unless another run is
named. The SRAM macros have a typical view only, so every timing
figure that involves them is an estimate.

Pins
----

The floorplan's pin script assigns each interface to an edge, and the pin
placer spreads its pins along that edge. Horizontal edges carry pins on M5
and M7, vertical edges on M4 and M6. The pass-through bus enters and leaves
over the bus channel between the second and third data pairs of each half,
15 um wider on each side than the channel itself. The positions below are
read from the routed DEF.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span (um)
   * - west (x = 0)
     - ``evict_*``
     - 514
     - M4, M6
     - y 5.96 to 113.96
   * - west
     - ``lkp0_*``, ``lkp1_*``
     - 122
     - M4, M6
     - y 50.83 to 76.62
   * - west
     - ``snp_*``
     - 38
     - M4, M6
     - y 48.97 to 91.92
   * - west
     - ``bpu0_*``, ``bpu1_*``
     - 146
     - M4, M6
     - y 48.91 to 177.23
   * - east (x = 310.608)
     - ``dec_*``
     - 586
     - M4, M6
     - y 2.58 to 152.08
   * - north (y = 195.750)
     - ``icb_out*``
     - 544
     - M5, M7
     - x 173.77 to 223.76
   * - north
     - ``ren_*``
     - 785
     - M5, M7
     - x 223.79 to 309.80
   * - south (y = 0)
     - ``icb_in*``
     - 544
     - M5, M7
     - x 173.77 to 223.69
   * - south
     - ``s_axi_*``
     - 107
     - M5, M7
     - x 223.76 to 304.40
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``
     - 65
     - M5, M7
     - x 3.76 to 307.98
   * - south
     - ``clk``, ``rst_n``, ``aclk_en``
     - 3
     - M5
     - x 303.66, 5.77 and 60.40
   * - top of the block
     - ``VDD``, ``VSS``
     - 29 and 30 straps
     - M9
     - x 2.16 to 308.45

A top must not route over the block. The LEF abstract blocks M1 to M9 over
the whole die, apart from the pin shapes.

Clocks
------

``clk`` is the only clock pin. ``aclk`` is made inside the block by a clock
gate on ``clk`` that ``aclk_en`` opens every other core cycle, so the top
only has to deliver ``aclk_en`` in the cycle before each ``aclk`` edge. One
tree from ``clk`` serves every register, clock gate and SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - insertion at SS (ps)
     - insertion at FF (ps)
   * - ``clk``
     - 952.38 ps (1.05 GHz)
     - 10 ns
     - 348.8 mean, 335.0 to 394.3
     - 222.0 mean, 206.0 to 247.7
   * - ``aclk``
     - 1904.76 ps
     - 10 ns
     - 351.7 mean, 341.2 to 357.4
     - 211.6 mean, 206.4 to 215.4

The insertion figures are the clock report of the flow
(``make pnr-clock-report`` on run M6, extracted, without derates), from
the ``clk`` pin to the register clock pins. The SRAM clock pins lie within
9.9 ps of the register mean at SS and every register on a port path within
18.4 ps. The sign-off run read 19.5 ps of port skew on ``clk`` and 9.0 ps
on ``aclk`` at SS, and 39.9 ps of clock slew at TT. The Liberty models carry the tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` with the
5% derates of the constraints, 312.2 to 385.3 ps at SS for a sharp edge
(237.3 to 294.9 at TT and 194.1 to 243.3 at FF). The SS model's minimum
period of ``clk`` is 936.9 ps.

Port timing
-----------

Each port's budget is its external delay, counted from the mean clock
arrival at the block's registers (in the SDC, a ``-reference_pin`` on the
register clock pin nearest that mean), with 0 ps as the minimum. For an input
it is the latest arrival after the clock edge, and for an output the time
that the receiver needs before the next edge. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs see 5 fF. A top that clocks the block's
neighbours with the same insertion delay as the block's registers can use
the budgets as they stand.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in ``func`` (ps)
   * - ``evict_*``, ``dec_*``
     - ``clk``
     - 380
   * - ``lkp0_*``, ``lkp1_*``, ``snp_*``, ``bpu0_*``, ``bpu1_*``, ``ren_*``
     - ``clk``
     - 430
   * - ``icb_in*``, ``icb_out*``
     - ``clk``
     - 520
   * - ``s_axi_*``
     - ``aclk``
     - 950
   * - ``rst_n``, ``aclk_en``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 380

In ``shift`` every port has a budget of 4 ns against a 10 ns clock. The
sign-off run passed setup and hold of both modes at SS, TT and FF on these
budgets, with +25.1 ps of setup slack in ``func`` at SS and +6.1 ps of hold
slack at FF. Paths between ``clk`` and ``aclk`` stay inside
the block and are single-cycle paths of ``clk``.

Power
-----

The block has one supply, VDD at 0.7 V nominal and 0.63 V at SS, and
ground VSS. Both are pins on the M9 straps, 1.6 um wide at a pitch of
10.8 um, across the whole core height. Straps on M8, M7, M6 and M5 at the
same pitch, and their vias, take the supply down to the rails on M2 and M1. The block's static IR drop was analysed with the feed
on every M9 strap, on the assumption that the chip's grid lands on every
strap. The sign-off run of route run M6 read 2.49% on VSS and 2.43% on VDD
against a limit of 3% per rail, with 180.5 mW at the workload, most of it
in the macros. The drop inside the top's grid comes on top of this and
is not covered by the block's budget. A top that feeds the block from a few
bump points will see a larger drop in the block.

Scan
----

Every flip-flop, the spare flip-flops included, is on one of 32 chains from
``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` high selects shift, in which
``clk`` runs at 100 MHz and every clock gate, the ``aclk`` gate included, is
held open. The SRAM macros are not on the chains. The chains hold
12,523 flops, eleven chains of 392 and 21 of 391, traced from the routed
netlist of run M6 (``scripts/scan_chains.py``). ASAP7's scan flop has only
an inverted output, so a chain inverts when it holds an odd number of
flops. 21 chains invert. The scan shift simulation passed on all 32 chains
of the routed netlists of M6 and of B0 trial 46.

B-step
------

The B-step (B0) is a metal-only change from A0's spare cells, described in
the *Ridgefield-UOC2 specification*, section "B-step". Its ports, pins,
outline and supply pins are those of A0. At the ports it changes two
things:

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - bank conflict between the two lookup streams
     - stream 0 is served
     - a priority bit, 0 after the core reset, names the stream served and
       toggles on every conflict that the bank takes, so those conflicts
       alternate
   * - ``STATUS`` (0x00C) bit 0
     - reads 0
     - ``SNOOP_IN_USE``, set when a snoop clears a line held in a pipe's T
       hold or D register, cleared by writing 1

The *Ridgefield-UOC2 interface* gives the register in section "Registers"
and the conflict outcome in section "Conflicts and ordering". Every other
register and transfer rule is unchanged. The XOR of the two GDS files
(``make xor``) must show differences on routing metal and vias only, and it
does for the B0 layout of trial 46 on route run M6: M2 to M7 and V1 to V6
differ, every other layer is equal. B0 uses 183 of A0's 1,536 spare cells
and moves 13 pins of A0 cells. No instance is added, moved or resized, which
sign-off's ``frozen`` check confirms against M6.

Hand-off views
--------------

``make views`` writes the views of A0 into ``build/views/a0`` and
``make views-b0`` those of B0 into ``build/views/b0``, from the database that
``VIEWS_B0_DB`` names (``build/b0/final.odb`` by default, and its GDS
``VIEWS_B0_GDS``). The router writes every view from its routed database,
one session for each Liberty corner and SDC mode. Each run ends with a
check that reads every view back.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - A0 size (bytes)
     - B0 size (bytes)
   * - ``uoc2.gds``
     - layout, a copy of the routed GDS
     - 166,873,470
     - 168,040,124
   * - ``uoc2.lef``
     - abstract, pins and full obstructions on M1 to M9
     - 537,647
     - 537,647
   * - ``uoc2.v``
     - routed netlist, without fill, tap and decap cells
     - 11,348,440
     - 11,361,443
   * - ``uoc2.spef``
     - parasitics, extracted with the platform's rules
     - 230,054,063
     - 231,361,064
   * - ``uoc2_ss.lib``, ``uoc2_tt.lib``, ``uoc2_ff.lib``
     - timing model at each corner
     - 8,961,082, 8,848,481 and 8,782,197
     - 8,958,559, 8,846,865 and 8,782,693
   * - ``uoc2_func.sdc``, ``uoc2_shift.sdc``
     - constraints of each mode, with the port budgets resolved
     - 1,494,373 and 1,497,826
     - 1,494,373 and 1,497,826

One SPEF serves all three corners. The platform's extraction rules hold a
single model, so an extraction at each corner would give the same file.
The timing models are written from a copy of the functional constraints
without ``set_driving_cell``, because the model would otherwise count the
input buffer on ``clk`` into every arc and show the top too much hold slack.
They keep the constraints' 5% derates and the 10% derates of the SRAM
macros. The mode SDC files are the committed constraints as the timer holds
them after the clock tree, with every port delay written out, so they do not
need the sign-off command's helper script.

``check.rpt`` in each folder lists what the check read: the LEF by
``read_lef`` with the technology LEF, each Liberty file by ``read_liberty``
in ``sta``, and the netlist linked against the SS cell libraries with the
SPEF read onto it. The views above were written by ``make views
views-b0`` in the working build at commit 89828c1: A0's from route run M6,
and B0's from trial 46 on M6. The LEF of B0 equals A0's, and
the check read the same figures from both, apart from the drivers without
parasitics (1,346 in A0, 1,182 in B0).

.. list-table::
   :header-rows: 1

   * - view
     - read back as
   * - LEF
     - one macro ``uoc2`` of 310.608 x 195.750 um, 3,454 signal and 2 supply pins
   * - Liberty, SS, TT and FF
     - library ``uoc2_ss``, ``uoc2_tt`` or ``uoc2_ff``, one cell ``uoc2`` with 3,490 pins (bits and buses)
   * - netlist and SPEF
     - 88,148 instances (88,128 cells and 20 macros) and 3,454 ports, 1,346 drivers without parasitics

Not checked
-----------

The
timing models were not compared with flat timing of the block, and no top
has read the LEF or the models. The hold figures at a top therefore rest on
the block's own sign-off. The SPEF leaves drivers of the routed
netlist without parasitics in the check's annotation report. They were
traced on the views of the release 1.0 build (``report_parasitic_annotation
-report_unannotated`` in ``sta`` on the netlist and SPEF of each folder, run
by hand and not part of ``make views``), and each one drives no load, so
its net has no wire to extract: in A0, the outputs of the 1,344 spare
gates (the 192 spare flops are clocked and on the scan chains, so their
outputs are wired) and the unused carry outputs (``CON``) of two full
adders; in B0 (trial 28, traced the same way on its views), the outputs of
the 1,184 spare gates that the plan leaves unused and the same two carry
outputs. The views of M6 and of trial 46 leave 1,346 and 1,182, which
were not traced again. The SDC of each mode was written but not read back by another tool.
The supply pins were not checked against a chip grid, and the IR figures
assume a feed on every M9 strap.
