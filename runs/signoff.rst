Sign-off
========

The first whole sign-off run (``signoff run signoff/uoc2.toml``) read the
routed layout of route run C11 (``build/pnr/final.def`` and ``final.gds``),
the synthesized netlist of the five-row RTL and the committed constraints,
started at commit d030bfe (RTL unchanged since 747afcf). It took 83
minutes on this machine, 70 of them in the per-port audits of the timing
checks. Its figures are in ``signoff.csv``, written with ``--record``. The
SRAM macros have typical views only, so every timing and power figure that
involves them is an estimate.

Result
------

The verdict was SIGNOFF FAIL on one check, ``structure``:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 88 s
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
           fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[10] and 26 more

Both are what the register map specifies: every response is OKAY, the
registers are word aligned and hold eight bits in byte 0. They are now listed
under ``[[allow]]`` in ``signoff/uoc2.toml`` with that reason, and a run of
the check alone on the same layout passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 41 s
           note: constant outputs that are listed: 4
           note: unread inputs that are listed: 31

Every other check passed or had nothing to judge:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  macros       15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  goals        3 of 3 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, SS / TT / FF
     - +29.0 / +158.3 / +208.8 ps
   * - hold slack, ``func``, SS / TT / FF
     - +22.3 / +12.6 / +6.0 ps
   * - setup slack, ``shift``, SS
     - +5.43 ns
   * - hold slack, ``shift``, FF
     - +6.0 ps
   * - clock latency (SS), skew, port skew, clock slew (TT)
     - 380 ps, 49 ps, 22.9 ps, 33.1 ps
   * - placed cells, cell area, utilization
     - 88,732, 12,342 um2, 65.7%
   * - synthesized cells
     - 66,517
   * - power at the workload (macros 151.5 mW)
     - 179.6 mW
   * - static IR drop, VSS / VDD
     - 2.98% / 2.69% (20.8 mV)
   * - router and DRC violations
     - 0 and 0
   * - coverage, lines / branches
     - 99.6% / 99.1%
   * - mutants caught, all / control
     - 86.7% / 85.0%
   * - rename rate ratio, lines per cycle, latency
     - 2.01, 2.0, 8 cycles

Second run
----------

A second whole run started at commit 781e19a, with the ``[[allow]]`` entries
in place, on the same layout. It passed the 23 checks that it finished
(lock, placement, size, structure, grid, design, bench, macros, coverage,
crossings, equiv, rtl, mutants, parasitics, electrical, corners, slack, lvs,
gatesim, power, routing, drc and ir) and was stopped with the session while
the per-port audits of ``sdc``, ``constrained``, ``exceptions`` and
``clocks`` were still running, so it gave no verdict.

Whole run on route run F1
-------------------------

``make signoff`` in a clean checkout of commit 52bcc9c built the layout of
route run F1 (``runs/route.rst``), and ``signoff run signoff/uoc2.toml
--record`` then judged it. The first attempt passed ``--release --record``
through make, which the command refuses (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so the
record was written by this run of its own. A release run on the same
layout followed (``signoff run signoff/uoc2.toml --release``, in the same
checkout) and also gave SIGNOFF PASS, now with the record compared:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uoc2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 102 minutes, most of them in the per-port audits, while other
layout work shared the machine. Its figures are in ``signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS uoc2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - C11, first whole run
     - F1
   * - setup slack, ``func``, SS / TT / FF
     - +29.0 / +158.3 / +208.8 ps
     - +24.8 / +149.6 / +181.4 ps
   * - hold slack, ``func``, SS / TT / FF
     - +22.3 / +12.6 / +6.0 ps
     - +24.8 / +16.1 / +9.6 ps
   * - setup slack, ``shift``, SS
     - +5.43 ns
     - +5.39 ns
   * - static IR drop, VSS / VDD
     - 2.98% / 2.69%
     - 1.97% / 2.40%
   * - worst slew, SS (limit 0.32 ns)
     - --
     - 0.270 ns
   * - port skew at SS, ``clk`` / ``aclk``
     - 22.9 ps / --
     - 21.7 / 7.9 ps
   * - placed cells, cell area
     - 88,732, 12,342 um2
     - 91,434, 12,518 um2
   * - power at the workload
     - 179.6 mW
     - 179.9 mW
   * - coverage, lines / branches
     - 99.6% / 99.1%
     - 99.6% / 99.1%
   * - mutants caught, all / control
     - 26 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - rename rate ratio, lines per cycle, latency
     - 2.01, 2.0, 8 cycles
     - 2.01, 2.0, 8 cycles

The worst drop sits on VDD at a clock buffer of the macro tree at (65.07,
149.85) um, at the east end of a compare-channel row, and on VSS at a leaf
clock buffer at (225.2, 107.5) um. The mutant draw of this run left
survivors 5, 27 and 28 of the whole draw and 108, 109 and 111 of the
control draw. 108 is argued unreachable (*Ridgefield-UOC2 design review*);
the others are listed in the README.

Worst setup path, ``func`` at SS, with the clock tree's buffers left out:

.. code-block:: text

   Startpoint: u_queue.u_dec_in.row_stream$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_queue.u_rowalloc.second[1]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
        1   12.1089    0.0467    0.0241    0.0241 ^ clk (in)
        1    1.3710    0.0208    0.0263    0.3034 ^ clockgate$_616/GCLK (ICGx1_ASAP7_75t_L)
                       0.0263    0.0059    0.4147 ^ u_queue.u_dec_in.row_stream$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        1    1.2763    0.0294    0.0664    0.4811 ^ u_queue.u_dec_in.row_stream$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       11   12.9692    0.0289    0.0260    0.5071 ^ rebuffer15201/Y (BUFx6f_ASAP7_75t_SL)
        3    3.6680    0.0341    0.0238    0.5310 v remap22135/Y (INVx1_ASAP7_75t_SL)
        2    1.6407    0.0130    0.0249    0.5559 v remap22139/Y (AND3x2_ASAP7_75t_SL)
        1    1.2147    0.0184    0.0322    0.5881 v _078688_/Y (AO32x1_ASAP7_75t_SL)
        3    2.2864    0.0292    0.0178    0.6059 ^ remap21381/Y (NOR2x1_ASAP7_75t_SL)
        2    1.5627    0.0175    0.0290    0.6349 ^ remap21382/Y (AND3x2_ASAP7_75t_SL)
        4    4.0880    0.0324    0.0422    0.6771 ^ _103377_/Y (AND4x2_ASAP7_75t_SL)
        3    2.7052    0.0292    0.0175    0.6947 v _103409_/Y (OAI22x1_ASAP7_75t_SL)
        5    4.0936    0.0149    0.0270    0.7217 v _105866_/Y (AND2x4_ASAP7_75t_SL)
        1    1.4118    0.0144    0.0267    0.7484 v _105878_/Y (OA22x2_ASAP7_75t_SL)
        3    2.3092    0.0325    0.0124    0.7608 ^ remap18726/Y (OAI21x1_ASAP7_75t_SL)
        1    1.6719    0.0214    0.0128    0.7736 v _110720_/Y (NAND2x1_ASAP7_75t_SL)
        2    1.7299    0.0278    0.0171    0.7908 ^ _113631_/Y (OAI21x1_ASAP7_75t_SL)
        2    3.0129    0.0223    0.0282    0.8190 ^ _113644_/Y (OA21x2_ASAP7_75t_SL)
        2    1.1629    0.0178    0.0109    0.8298 v _117735_/Y (OAI21x1_ASAP7_75t_SL)
        3    2.9386    0.0196    0.0300    0.8599 v _117738_/Y (AO21x2_ASAP7_75t_SL)
        3    4.0431    0.0216    0.0309    0.8907 v _117866_/Y (AND3x4_ASAP7_75t_SL)
        2    1.7281    0.0251    0.0163    0.9070 ^ _117867_/Y (NOR2x1_ASAP7_75t_SL)
        1    1.4004    0.0246    0.0329    0.9399 ^ _119576_/Y (AND4x1_ASAP7_75t_SL)
        2    2.0144    0.0293    0.0147    0.9546 v _119942_/Y (AOI21x1_ASAP7_75t_SL)
        2    2.7280    0.0186    0.0289    0.9835 v _119967_/Y (OR2x2_ASAP7_75t_SL)
        2    1.6714    0.0149    0.0210    1.0046 v _120181_/Y (OA21x2_ASAP7_75t_SL)
        3    2.1353    0.0166    0.0274    1.0319 v _120285_/Y (AO21x2_ASAP7_75t_SL)
        2    1.9229    0.0127    0.0201    1.0520 v _120288_/Y (AND3x2_ASAP7_75t_SL)
        3    2.4531    0.0391    0.0181    1.0701 ^ _120289_/Y (AOI21x1_ASAP7_75t_SL)
        2    1.3212    0.0242    0.0181    1.0882 v _120290_/Y (NOR3x1_ASAP7_75t_SL)
        1    1.3081    0.0102    0.0211    1.1093 v rebuffer27865/Y (BUFx3_ASAP7_75t_SL)
        2    1.7814    0.0289    0.0102    1.1194 ^ _120391_/Y (OAI21x1_ASAP7_75t_SL)
        6    3.5958    0.0372    0.0237    1.1432 v _120405_/Y (NOR2x1_ASAP7_75t_SL)
        1    0.6292    0.0152    0.0324    1.1756 v _120448_/Y (AO221x1_ASAP7_75t_SL)
        1    0.7256    0.0178    0.0297    1.2053 v _120456_/Y (AO32x1_ASAP7_75t_SL)
        1    0.6461    0.0164    0.0319    1.2371 v remap21532/Y (OR4x1_ASAP7_75t_SL)
                       0.0164    0.0001    1.2372 v u_queue.u_rowalloc.second[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           1.2372   data arrival time
                                 0.9524    0.9524   clock clk (rise edge)
        1   11.5410    0.0448    0.0208    0.9731 ^ clk (in)
                       0.0224    0.0007    1.2959 ^ u_queue.u_rowalloc.second[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.2659   clock uncertainty
                                 0.0139    1.2798   clock reconvergence pessimism
                                -0.0178    1.2620   library setup time
                                           1.2620   data required time
   -------------------------------------------------------------------------------------
                                           1.2620   data required time
                                          -1.2372   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0248   slack (MET)

Worst hold path, ``func`` at FF, likewise:

.. code-block:: text

   Startpoint: u_fill.row_q[437]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_fill.row_q[374]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
        1   12.0021    0.0229    0.0122    0.0122 ^ clk (in)
        1    0.9940    0.0079    0.0129    0.2040 ^ clockgate$_1190/GCLK (ICGx1_ASAP7_75t_L)
                       0.0082    0.0002    0.2155 ^ u_fill.row_q[437]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.1823    0.0136    0.0278    0.2433 v u_fill.row_q[437]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0136    0.0001    0.2434 v u_fill.row_q[374]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2434   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
        1   12.5639    0.0237    0.0140    0.0140 ^ clk (in)
        1    1.3414    0.0098    0.0168    0.2367 ^ clockgate$_1180/GCLK (ICGx1_ASAP7_75t_L)
                       0.0085    0.0003    0.2502 ^ u_fill.row_q[374]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2582   clock uncertainty
                                -0.0289    0.2293   clock reconvergence pessimism
                                 0.0045    0.2338   library hold time
                                           0.2338   data required time
   -------------------------------------------------------------------------------------
                                           0.2338   data required time
                                          -0.2434   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0096   slack (MET)

B0 function checks
------------------

The B-step configuration ``signoff/uoc2_b0.toml`` holds only the function
checks so far. Its design description ``eco/design_b0.json`` names the copy
that ``make b0-rtl`` writes to ``build/b0``: the A0 RTL, testbench, model and
case generator with the patches of ``eco/`` applied, and the cases generated
for B0. The design and bench checks, coverage and mutants were run on that
copy, each into its own folder under ``build/signoff``.

The trial on route run F1 missed setup on the status register, which was
set from the snoop unit's clear mask before it is registered (*B-step
trial*, section "Trial on run F1"). The status bit is now found on the clear
cycle from registers only and passes one more register (*Ridgefield-UOC2
specification*, section "B-step"), so it is set two core cycles later than
before. The conflict priority is unchanged. Only the collision cases of
``regs`` depend on that cycle. The bench now predicts the set at edge 4 + s
after the snoop handshake, and the target sets moved from 18 to 23 to 16 to
21, so that the set still falls from four core cycles before the clearing
write to one after it. Every other read of ``STATUS`` after a snoop comes
after the 16 quiet cycles that end a phase and needed no change.

The figures below are those of run ``build/signoff/b0_fn3``, made with the
new status logic by ``signoff run signoff/uoc2_b0.toml --only
design,bench,coverage,mutants -j 3``. The previous column is run
``b0_fn2``, the last run with the status compare on the compare cycle.

.. code-block:: text

   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        15 of 15 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 476 s
   SIGNOFF PARTIAL uoc2_b0 (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - figure
     - A0, first whole run
     - B0, ``b0_fn2``
     - B0, ``b0_fn3``
   * - coverage, lines
     - 99.6%
     - 99.6% (1,069 of 1,073)
     - 99.6% (1,073 of 1,077)
   * - coverage, branches
     - 99.1%
     - 99.1% (445 of 449)
     - 99.1% (445 of 449)
   * - mutants caught, all
     - 26 of 30
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 17 of 20
     - 18 of 20
     - 18 of 20
   * - ``rename_upc``
     - 6.70
     - 6.99
     - 6.99

The run times are longer than in ``b0_fn2`` because the machine was shared
with other work during the run.

The uncovered lines and branches are the four of A0. The first mutant run on
B0 caught 16 of 20 control mutants, one fewer than A0. The draw included two
mutants of the allocator's ``after_dec`` marks, which let a decoder row and
the hits around it reserve rows out of stream order. No A0 phase had a
decoder row waiting for rows while an older hit of its stream waited in one
pipe and a younger hit in the other, so the miss run gained two such phases.
The two mutants mark only stream 1's numbers 7 and 3, so the round is
played on both streams and at every sequence number, with one or two
lookups between rounds to move the numbers. The miss run now fails on each
of them with sign-off's mutated build and passes with none:

.. code-block:: text

   BENCH FAIL cycle 5641 phase 59: rename lane 4 stream 1: decoder micro-op 0 of block 70 is 000000005f6e09a84bc3ef94, expected 7022d408556f6c55e63dc263
   BENCH FAIL cycle 5637 phase 59: rename lane 6 stream 1: micro-op 0 of block 69 (addr 0000013d2e87) is 7022d408556f6c55e63dc263, expected ffffffffbe7b896d59382ff3

The runs above were made with these phases. The survivors are mutants 5
and 27 of the whole draw, the validity of a chain's third line (108), which
no port sequence reaches, and pipe 1's branch-record tag loaded while R is
empty (111), which changes ``bpu1_tag`` only while ``bpu1_valid`` is low,
where the interface leaves it free. All four survive on A0 as well.

With the new status logic the B0 testbench was run again on the A0 RTL and
on altered copies of the B0 RTL (``tb/run_bench.sh`` on each copy):

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - A0
     - all twelve runs fail, eleven on the conflict check (``bank 1
       conflict went to stream 0, stream 1 was due``, with the bench of
       the ``wait1`` rule) and
       ``regs`` on the status bit (``AXI read of 00c returned 00000000,
       expected 00000001``)
   * - A0, conflict check taken out
     - ``mixed`` fails on its response bound (19 cycles against 11),
       ``regs`` and ``reset`` on the status bit
   * - B0, the clear wins over a set in the same cycle
     - ``regs`` fails at the collision read (set 20)
   * - B0, ``sn_in_use`` left out, so the bit is set one cycle earlier
     - ``regs`` fails at the collision read (set 20)
   * - B0, one more register, so the bit is set one cycle later
     - ``regs`` fails at the read for set 19
   * - B0, held blocks compared with ``row_set``
     - ``regs`` and ``reset`` fail on the status bit
   * - B0, the T hold block only
     - ``regs`` and ``reset`` fail on the status bit
   * - B0, ``hold_valid`` left out
     - passed all twelve runs with the bench of ``b0_fn3``

The last copy survived because D keeps its block after delivery, and no
phase snooped a block that had just left D. ``regs`` gained a phase that
delivers one block and then snoops its page with the pipes idle, and now
fails on that copy (``AXI read of 00c returned 00000001, expected
00000000``). This phase was added after ``b0_fn3``, so the figures above
were made without it. ``make b0-test`` passes all twelve runs with it. The
copy whose priority also toggles in stalled cycles was not run again, and
neither were the A0 runs on the B0 RTL with the A0 testbench.

B0 on trial 15
--------------

The B0 layout of trial 15 (``runs/eco.rst``), an edit of route run F1's
database from its spare cells, was judged whole by ``signoff run
signoff/uoc2_b0.toml --record`` at commit 6aa4a30, in a checkout whose
``build/pnr`` held F1 as the clean checkout of 52bcc9c had built it and
whose ``build/b0`` held the patched RTL, the golden netlist and trial 15's
database and GDS. The configuration includes the same locked limits as A0.
Its synthesized netlist is A0's with the ECO's cells added (``make
b0-golden``), and ``[frozen]`` names F1's DEF as the start. The run took
96 minutes and gave SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 499 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  rtl          7 of 7 items passed, 2059 s
           note: not a full proof: 1 of 41627 compare points rest on 20000 random cycles (u_regs.s_axi_rdata[0])
   PASS  slack        36 of 36 items passed, 602 s
   PASS  electrical   13 of 13 items passed, 592 s
   PASS  mutants      2 of 2 items passed, 421 s
   SIGNOFF PASS uoc2_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check (lock, placement, size, structure, grid, design, bench,
coverage, macros, crossings, parasitics, corners, gatesim, lvs, power,
routing, drc, ir, exceptions, clocks, constrained, sdc and goals) passed as
well. The frozen check found no change to placement, base layers, pins, pin
order, outline, clock tree or the layers V7 to M9. The record wrote B0's
figures beside A0's in ``signoff.csv``.

An earlier whole run on the same layout, with the RTL patch before commit
6aa4a30, failed ``rtl``: 154 registers behind the A-stage arbitration
differed from the RTL, but only in states with ``wait1`` set and no head of
stream 1, which the RTL never reaches. The RTL's ``a_valid`` kept
``want[0]`` there, while the spare logic gives ``take0``. The patch now
writes ``a_valid[b] = take0[b] | want[1][b]``, equal in every reachable
state, and the check passed. The spare flops that hold the complement of
their register (the row-set copies, ``sn_in_use``) and the status register
behind them are listed under ``[[retimed]]``, since no name pairs them.

.. list-table::
   :header-rows: 1

   * - figure
     - A0, F1
     - B0, trial 15
   * - setup slack, ``func``, SS / TT / FF
     - +24.8 / +149.6 / +181.4 ps
     - +8.0 / +150.6 / +181.4 ps
   * - hold slack, ``func``, SS / TT / FF
     - +24.8 / +16.1 / +9.6 ps
     - +24.8 / +16.1 / +4.9 ps
   * - setup slack, ``shift``, SS
     - +5.39 ns
     - +5.39 ns
   * - worst slew, SS (limit 0.32 ns)
     - 0.270 ns
     - 0.3199 ns
   * - port skew at SS, ``clk`` / ``aclk``
     - 21.7 / 7.9 ps
     - 21.5 / 7.8 ps
   * - static IR drop, VDD
     - 2.40%
     - 2.40%
   * - power at the workload
     - 179.9 mW
     - 179.9 mW
   * - coverage, lines / branches
     - 99.6% / 99.1%
     - 99.6% / 99.3%
   * - mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 28 of 30 / 18 of 20
   * - rename rate, ratio to the proportional rate
     - 6.70, 2.01
     - 6.91, 2.07
   * - wire length, vias
     - 1,619,302 um, 1,247,005
     - 1,626,553 um, 1,255,841

Both worst ends of B0 lie on the path that the change lengthened most,
``ready_q[0]`` of the lookup input, whose next state now passes an
inverter and an AOI21 that keep stream 0's ready low while it yields:
setup +8.0 ps at SS from ``u_dec_in.row_stream``, and hold +4.9 ps at FF
from ``lkp0_valid``. The plan left out A0's hold buffer on that input,
because the two new gates delay it instead. The worst slew (0.3199 ns at
``rebuffer5756/A``, 0.1 ps inside the limit) is an A0 net that the router
drew 166 um long around the new wires, against 87 um in F1. Those three
figures are B0's thinnest margins. The mutant draw left survivors 5 and 27
of the whole draw and 108 and 111 of the control draw.

Beside the sign-off run, the equivalence checker proved trial 15's routed
netlist equal to the patched RTL (``make b0-equiv``, 78 s, certificate
accepted), and a copy with one input of the bank-compare XOR moved to
another register failed. The 32 scan chains of B0's netlist shift (``make
b0-scan-shift``), the XOR against F1 passed and its bad case failed as it
must (``make xor``, ``make xor-bad``), and the views were written and read
back (``make views-b0``).

Release 1.0
-----------

Release 1.0 is commit 49d8818. In a clean checkout of it, ``make signoff
SIGNOFF_ARGS=--release`` built A0 and B0 from the committed files, ran the
project's own checks, and ran ``signoff run --release`` on each revision,
A0 first and then B0. Both release runs compared their figures with the
records in ``signoff.csv`` and gave SIGNOFF PASS, and every own check
passed (``b0-layout``, ``check-floorplan``, ``xcheck``, ``scan-shift``,
``pnr-clock-report``, ``equiv-final``, ``b0-equiv``, ``b0-scan-shift``,
``xor`` and ``xor-bad``, each with exit status 0):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 522 s
   PASS  sdc          20 of 20 items passed, 9687 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uoc2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 670 s
   PASS  mutants      2 of 2 items passed, 507 s
   PASS  rtl          7 of 7 items passed, 2670 s
   PASS  sdc          20 of 20 items passed, 8530 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uoc2_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The A0 layout came out equal to route run F1 (setup +24.8 ps at SS, hold
+9.6 ps at FF, 1,619,302 um of wire, 179.9 mW), and B0's plan used the same
162 spare cells as trial 15, with figures equal to trial 15's
(setup +8.0 ps at SS, hold +4.9 ps at FF, worst slew 0.3199 ns, 1,626,553
um of wire). The mutants checks caught 28 of 30 and 18 of 20 on A0 and 29 of
30 and 18 of 20 on B0, whose draw caught mutant 28 (section "After release
1.0"). The A0 run took 161 minutes and the B0 run 142; the per-port audits
of the timing checks ran from about the 16th minute of each to its end.
``make signoff`` then ended with its summary:

.. code-block:: text

   A0       verdict        SIGNOFF PASS (5 n/a, 29 pass)
   B0       verdict        SIGNOFF PASS (4 n/a, 30 pass)
   SUMMARY PASS

and every own check in it read ``pass``. In the same build, ``make views views-b0`` wrote the hand-off views
of both revisions and read them back with the figures of
*Ridgefield-UOC2 integration*, section "Hand-off views".

Two earlier attempts were not used. The first ran the two sign-offs side
by side, as ``make signoff`` then did. Their early checks together needed
all 48 GB of the machine, and the kernel stopped the A0 run during its
timing checks, so the two now run one after the other. That attempt also
ran in a checkout where the locked limits could not be found, so its lock
check had nothing to compare. The second, a clean checkout of ad88788,
gave SIGNOFF PASS on A0 with the same figures, and its B0 run had passed
every check up to ``rtl`` when the machine was shut down, before the audits
of the timing constraints had ended. Commit 49d8818 adds to ad88788 only the
new phases of the ``waydis`` and ``miss`` runs and the design review's
proofs for mutants 5 and 28. In the release build, a B0 release run started
by hand beside A0's audits, to end sooner, took the machine to 3 GB of free
memory after its first 12 checks had passed and was stopped; it is not used,
and B0's release run is the one that ``make signoff`` started after A0's.

After release 1.0
-----------------

B0's release run caught mutant 28, which A0's release run had left and the
design review had argued unreachable. The B0 bench catches it in its round
of a decoder row between older and younger hits, which keeps eight hits of
one stream waiting; the argument had missed that the mutant also clears
the oldest mark six places behind the next number to issue
(*Ridgefield-UOC2 design review*, section "Oldest number at the youngest
place"). Commit 14ea4b2 moves that round from the B0 patch into A0's miss
run, where it runs at the end, and leaves B0's generated cases unchanged.
On its content, ``signoff run signoff/uoc2.toml --only
bench,coverage,mutants -j 4`` gave:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  mutants      2 of 2 items passed, 518 s
           note: survivor 5 (all): rtl/uoc2_tag_compare.sv:56: g_bank[1].u_pipe.u_compare.valid[5] stuck at 1 in 'next1_hot[w][v] & valid[v]', in the logic of g_bank[1].u_pipe.u_compare.valid1
           note: survivor 108 (control): rtl/uoc2_tag_compare.sv:60: 'valid2[w] | (next2_hot[w][v] & valid[v])' stuck at 1, in the logic of g_bank[0].u_pipe.u_compare.valid2
           note: survivor 111 (control): rtl/uoc2_pipe.sv:495: g_bank[1].u_pipe.r_valid stuck at 1 as the condition of 'if (r_valid) begin', in the logic of g_bank[1].u_pipe.bpu_tag

That is 29 of 30 and 18 of 20 mutants caught, coverage unchanged at 99.6%
of lines and 99.1% of branches, and the bench figures unchanged. The
twelve runs of ``make test`` and of ``make b0-test`` pass at that commit.
Release 1.0 stays at 49d8818; this change is not in it.

B0 with the priority bit, trial 28
----------------------------------

B0 now keeps the priority bit ``turn`` in place of release 1.0's ``wait1``
(*Ridgefield-UOC2 specification*, section "B-step"), on the layout of
trial 28 (``runs/eco.rst``). A whole run of ``signoff run
signoff/uoc2_b0.toml`` (not a release run) read it from a working build of
commit 5f8837e, whose A0 database was route run F1 of the release 1.0
build, unchanged. The run took 126 minutes and gave:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 679 s
   PASS  electrical   13 of 13 items passed, 699 s
   PASS  slack        36 of 36 items passed, 703 s
   PASS  rtl          7 of 7 items passed, 2670 s
           note: not a full proof: 8 of 41629 compare points rest on 20000 random cycles (g_bank[0].u_pipe.u_tag1.u_macro/we_in, g_bank[0].u_pipe.u_tag0.u_macro/we_in, g_bank[0].u_line_state.plru[170] and 5 more)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uoc2_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every other check passed as in release 1.0's B0 run. The figures against
release 1.0's B0:

.. list-table::
   :header-rows: 1

   * - figure
     - B0 of release 1.0 (trial 15)
     - B0 trial 28
   * - setup slack, ``func`` at SS
     - +8.0 ps at ``ready_q[0]``
     - +16.8 ps at ``at_fb`` of pipe 1 (from ``head_addr[53]``)
   * - hold slack at FF
     - +4.9 ps, ``lkp0_valid`` to ``ready_q[0]``
     - +9.6 ps, a scan path of the fill unit, as in A0
   * - worst slew at SS
     - 0.3199 ns
     - 0.2849 ns (``spare_14_6/A2``)
   * - flow's final report, setup and slew
     - -2.2 ps, one pin over
     - +3.1 ps, no pin over
   * - port skew, ``clk`` at SS
     - 21.5 ps
     - 21.5 ps
   * - spare cells used, A0 pins moved
     - 162, 15
     - 177, 15
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20 (survivors 5, 108 and 111)
   * - coverage of lines and branches
     - 99.6% and 99.3%
     - 99.6% and 99.1%
   * - rename rate (``rename_upc``)
     - 6.906
     - 6.994

The ``frozen`` check found 0 changes to placement, base layers, pins, pin
order, outline, clock tree and the layers V7 to M9. The sign-off's ``rtl``
check rests 8 compare points on random cycles. The project's own proof,
``make b0-equiv``, proved the routed netlist equal to the patched RTL with
the certificate accepted, and ``make b0-scan-shift``, ``make xor`` and
``make views-b0`` passed on the same layout (``runs/eco.rst``,
``doc/integration.rst``). The record's figures stayed within 2% of
``signoff.csv``, which still holds release 1.0's B0, so no new record was
written. This B0 is release 1.1's B0 (section "Release 1.1").

Release 1.1
-----------

Release 1.1 is commit ede3f41. In a clean checkout of it, ``make signoff
SIGNOFF_ARGS=--release`` built A0 and B0 from the committed files, ran the
project's own checks, and ran ``signoff run --release`` on each revision,
A0 first and then B0. Both release runs compared their figures with the
records in ``signoff.csv`` and gave SIGNOFF PASS, and every own check
passed (``b0-layout``, ``check-floorplan``, ``xcheck``, ``scan-shift``,
``pnr-clock-report``, ``equiv-final``, ``b0-equiv``, ``b0-scan-shift``,
``xor`` and ``xor-bad``, each with exit status 0). Excerpts of the A0 run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 291 s
           note: survivor 5 (all): rtl/uoc2_tag_compare.sv:56: g_bank[1].u_pipe.u_compare.valid[5] stuck at 1 in 'next1_hot[w][v] & valid[v]', in the logic of g_bank[1].u_pipe.u_compare.valid1
           note: survivor 108 (control): rtl/uoc2_tag_compare.sv:60: 'valid2[w] | (next2_hot[w][v] & valid[v])' stuck at 1, in the logic of g_bank[0].u_pipe.u_compare.valid2
           note: survivor 111 (control): rtl/uoc2_pipe.sv:495: g_bank[1].u_pipe.r_valid stuck at 1 as the condition of 'if (r_valid) begin', in the logic of g_bank[1].u_pipe.bpu_tag
   PASS  sdc          20 of 20 items passed, 3628 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uoc2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and of the B0 run (its mutants check left the same three survivors):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 330 s
   PASS  rtl          7 of 7 items passed, 1210 s
           note: not a full proof: 8 of 41629 compare points rest on 20000 random cycles (g_bank[0].u_pipe.u_tag1.u_macro/we_in, g_bank[0].u_pipe.u_tag0.u_macro/we_in, g_bank[0].u_line_state.plru[170] and 5 more)
   PASS  sdc          20 of 20 items passed, 3656 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uoc2_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

No input of A0 (RTL, constraints, synthesis and layout scripts) changed
between release 1.0 and this commit, and the A0 run's figures equal release
1.0's and the record's: setup +24.8 ps at SS, hold +9.6 ps at FF, worst
slew 0.2701 ns, port skew 21.7 ps on ``clk`` and 7.9 ps on ``aclk``, IR drop
2.40% on VDD and 1.97% on VSS, 179.95 mW, 1,619,302 um of wire and 91,434
placed cells. Only its mutants check differs: it caught 29 of 30 (release
1.0: 28 of 30), since the test of commit 14ea4b2 catches mutant 28. The B0
run's figures equal those of the trial-28 run in section "B0 with the
priority bit, trial 28": setup +16.8 ps at ``at_fb`` of pipe 1, hold
+9.6 ps, worst slew 0.2849 ns at ``spare_14_6/A2``, port skew 21.5 ps on
``clk`` and 7.8 ps on ``aclk``, IR drop 2.40% on VDD and 1.97% on VSS,
180.0 mW, 1,626,883 um of wire, 99.6% of lines and 99.1% of branches, 29 of
30 and 18 of 20 mutants, and a rename rate of 6.994. The flow's own final
report on B0 read +3.1 ps of setup and +9.2 ps of hold at the fast corner,
with no slew or capacitance pin over. For later comparison, the MD5 sums
of the build: A0's ``final.def`` ceddd146723a1b0764af77a3837478a4, the
synthesized netlist afd75b522603e207f76a834f1732f067, B0's ``final.def``
f8a4f053e900f0d7ab8ba5bdecfd88ea.

On this machine the layouts took 13 minutes (A0 by 11:28, B0 by 11:34),
and each release run 61 minutes, most of them in the per-port audits of the
timing checks. ``make signoff`` then ended with its summary:

.. code-block:: text

   A0       verdict        SIGNOFF PASS (5 n/a, 29 pass)
   B0       verdict        SIGNOFF PASS (4 n/a, 30 pass)
   SUMMARY PASS

In the same build, ``make views views-b0`` wrote the hand-off views of
both revisions and read them back with the figures of *Ridgefield-UOC2
integration*, section "Hand-off views" (1,346 drivers without parasitics
in A0 and 1,186 in B0, as before).

The release runs compared B0 with release 1.0's B0 record, whose figures
lay within its 2%. A run of its own, ``signoff run signoff/uoc2_b0.toml
--record`` on the same B0 layout in the same build, then gave SIGNOFF PASS
with 29 checks (``record`` not applicable, as it writes) and the same
figures, and wrote them to ``signoff.csv`` in place of release 1.0's B0:

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uoc2_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An earlier release run of commit 557f297, which differs from ede3f41 only in
the bench checkers, their fault patch and CI steps (none of which the
sign-off command reads), also gave SIGNOFF PASS on A0 and B0 with the same
A0 figures; its build was lost with the machine before B0's figures were
copied into the repository, so it is not used.

What was not run
----------------

CI passed on the landing of 49e30ac in 1,781 s, and ``.ci/run`` passed all
16 steps in a clean clone of 3e3816c (``runs/README.rst``). ``make signoff`` does not build the hand-off
views, which were built by ``make views views-b0`` in the same checkout
after the layouts.

Records of release 1.2's layouts
--------------------------------

Route run G3 takes out 3,774 of F1's hold buffers (``hold.rst``), which
moves A0's figures, so A0 and then B0 (trial 30, ``eco.rst``) were run
whole with ``--record`` in the working build at commit 77a4bb5, before the
release run. The A0 run gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 395 s
   PASS  drc          3 of 3 items passed, 851 s
   PASS  ir           2 of 2 items passed, 883 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=12286 wire_length_um=1.6206e+06 power_mw=179.71 period_ns=0.95238 setup_slack_ns=0.025077 hold_slack_ns=0.006141 ...
   SIGNOFF PASS uoc2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A0 before and after, both from sign-off's own runs:

==========================  ====================  ====================
figure                      F1 (release 1.1)      G3 (release 1.2)
==========================  ====================  ====================
routed cells                91,434                87,666
hold buffers                6,624                 2,850
cell area                   12,517.8 um2          12,286 um2
wire length                 1,619,302 um          1,620,600 um
power at the workload       179.95 mW             179.71 mW
setup at SS                 +24.8 ps              +25.1 ps
hold at FF                  +9.6 ps               +6.1 ps
worst slew at SS            0.2701 ns             0.2598 ns
port skew, clk and aclk     21.7 and 7.9 ps       22.1 and 6.7 ps
IR drop, VDD and VSS        2.40% and 1.97%       2.40% and 1.93%
==========================  ====================  ====================

Cell area fell by 1.8% and power by 0.24 mW (0.1%): the hold buffers are
small delay cells on data paths, and the workload's power lies mostly in
the clock tree and the macros. Wire length rose by 0.08%, because the
removed buffers' nets and the new global route stage were routed anew.
Hold at FF fell from +9.6 to +6.1 ps, since the trim stage leaves every
port path near its 10 ps margin and sign-off sees those paths about 4 ps
worse than the stage (``hold.rst``). The worst hold path is
``evict_slot[225]`` to ``u_fill.line_slot_q[225]``, an input with no hold
buffer, and the worst setup path is unchanged in kind
(``u_queue.u_dec_in.row_stream`` to ``u_queue.u_rowalloc.second[1]``).
Mutants (29 of 30 and 18 of 20), coverage (99.6% of lines, 99.1% of
branches) and the bench figures are as in release 1.1, as the RTL and
bench did not change.

The B0 run on trial 30 also gave SIGNOFF PASS, with its ``frozen`` check
against G3's DEF:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 338 s
   PASS  frozen       10 of 10 items passed, 389 s
   PASS  rtl          7 of 7 items passed, 1395 s
           note: not a full proof: 8 of 41629 compare points rest on 20000 random cycles (g_bank[0].u_pipe.u_tag1.u_macro/we_in, g_bank[0].u_pipe.u_tag0.u_macro/we_in, g_bank[0].u_line_state.plru[170] and 5 more)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uoc2_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +18.3 ps at SS (``u_lookup_in.head_addr[53]`` to
``g_bank[1].u_pipe.at_fb``), hold +5.9 ps at FF (the same A0 port path as
A0's worst), worst slew 0.2736 ns at ``spare_14_7/B2``, port skew 21.6 ps
on ``clk`` and 6.8 ps on ``aclk``, IR drop 2.40% on VDD and 1.94% on VSS,
179.8 mW, 1,627,824 um of wire, 99.6% of lines and 99.1% of branches, 29
of 30 and 18 of 20 mutants, and a rename rate of 6.994. Both runs wrote
their figures to ``signoff.csv`` in place of release 1.1's.

Release 1.2
-----------

Release 1.2 is commit 6e86c52. In a clean checkout of it, ``make signoff
SIGNOFF_ARGS=--release`` built A0 (route run G3) and B0 (trial 30) from the
committed files, ran the project's own checks, and ran ``signoff run
--release`` on each revision, A0 first and then B0. Both release runs
compared their figures with the records that the runs of the previous
section had written, and gave SIGNOFF PASS, and every own check passed
(``b0-layout``, ``check-floorplan``, ``xcheck``, ``scan-shift``,
``pnr-clock-report``, ``equiv-final``, ``b0-equiv``, ``b0-scan-shift``,
``xor`` and ``xor-bad``, each with exit status 0). Excerpts of the A0 run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 286 s
           note: survivor 5 (all): rtl/uoc2_tag_compare.sv:56: g_bank[1].u_pipe.u_compare.valid[5] stuck at 1 in 'next1_hot[w][v] & valid[v]', in the logic of g_bank[1].u_pipe.u_compare.valid1
           note: survivor 108 (control): rtl/uoc2_tag_compare.sv:60: 'valid2[w] | (next2_hot[w][v] & valid[v])' stuck at 1, in the logic of g_bank[0].u_pipe.u_compare.valid2
           note: survivor 111 (control): rtl/uoc2_pipe.sv:495: g_bank[1].u_pipe.r_valid stuck at 1 as the condition of 'if (r_valid) begin', in the logic of g_bank[1].u_pipe.bpu_tag
   PASS  slack        36 of 36 items passed, 422 s
   PASS  sdc          20 of 20 items passed, 4162 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uoc2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layouts came out equal to those of the record runs, byte for byte in
their DEF, so every figure of the A0 release run equals the record's:
setup +25.1 ps at SS, hold +6.1 ps at FF, worst slew 0.2598 ns, port skew
22.1 ps on ``clk`` and 6.7 ps on ``aclk``, IR drop 2.40% on VDD and 1.93%
on VSS, 179.71 mW and 1,620,600 um of wire, with 87,666 routed cells and
2,850 hold buffers. For later comparison, the MD5 sums of the build: A0's
``final.def`` e6cd99e4b964308d03bdcda200aa20f9, the synthesized netlist
afd75b522603e207f76a834f1732f067 (as in release 1.1), B0's ``final.def``
b33ed34071916ba16d271fef88cf1673.

and of the B0 run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 337 s
   PASS  frozen       10 of 10 items passed, 366 s
   PASS  rtl          7 of 7 items passed, 1313 s
   PASS  sdc          20 of 20 items passed, 4178 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uoc2_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

B0's figures equal those of its record run: setup +18.3 ps, hold +5.9 ps,
worst slew 0.2736 ns, 179.77 mW. The layouts took about 13 minutes, the
A0 release run about 70 minutes and the B0 run about 78, while CI shared
the machine for the first 25. ``make signoff`` ended with its summary:

.. code-block:: text

   A0       verdict        SIGNOFF PASS (5 n/a, 29 pass)
   B0       verdict        SIGNOFF PASS (4 n/a, 30 pass)
   SUMMARY PASS

``make views views-b0`` in the same build wrote and read back the views of
both revisions (*Ridgefield-UOC2 integration*, section "Hand-off views").

Whole run of route run M3 (mended RTL)
--------------------------------------

``signoff run signoff/uoc2.toml --record`` ran on route run M3 in a clean
worktree of commit 81f7db4 (the committed RTL, bench and flow, with the
layout of the working build), 4,102 s. It renewed the A0 rows of
``signoff.csv``. The B0 rows still hold trial 30's figures, since no B0 of
the mended RTL met setup (``eco.rst``).

.. code-block:: text

   PASS  bench        15 of 15 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  mutants      2 of 2 items passed, 342 s
   PASS  electrical   13 of 13 items passed, 442 s
   PASS  slack        36 of 36 items passed, 446 s
   PASS  gatesim      24 of 24 items passed, 599 s
   PASS  ir           2 of 2 items passed, 972 s
   FAIL  clocks       14 of 16 items passed, 4099 s
           fail slew/func/TT: 65.761 ps (at most 60), g_bank[0].u_pipe.d_block[48]$_DFFE_PP_/CLK; 1 of 12523 pins over
           fail slew/shift/TT: 65.761 ps (at most 60), g_bank[0].u_pipe.d_block[48]$_DFFE_PP_/CLK; 1 of 12523 pins over
   SIGNOFF FAIL uoc2 (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +28.5 ps, hold +5.6 ps, 12,306 um2 of cells, 1,608,280
um of wire, 180.5 mW, 66,581 synthesized cells. One clock pin, the leaf of
``g_bank[0].u_pipe.d_block[48]``, has a clock slew of 65.8 ps at TT against
the limit of 60 ps. The flow's own clock report does not look at TT, and
no ECO on the routed database has mended it yet, so A0 of the mended RTL is
not signed off. An earlier whole run, on M2, failed
``electrical.port_buffers`` on five inputs (``route.rst``), which M3 mends.

Whole runs of route run M6
--------------------------

Route run M6 buffers the one clock pin that failed M3's run (``route.rst``).
``signoff run signoff/uoc2.toml --record`` ran on it in the working build
at commit b92934f (the documents of e6cab3f aside), 4,180 s, and renewed
the A0 rows of ``signoff.csv``. Every item passed but one: the pending row
``uoc2:clocks`` no longer had a miss under it, which the command reports as
a failure of its own.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 472 s
   PASS  slack        36 of 36 items passed, 479 s
   PASS  ir           2 of 2 items passed, 1240 s
   FAIL  clocks       16 of 17 items passed, 4178 s
           fail pending/*: nothing fails under the pending row uoc2:clocks: remove the row
   PASS  sdc          20 of 20 items passed, 4180 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL uoc2 (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ===========  ===========
figure (sign-off)          M3           M6
=========================  ===========  ===========
setup at SS                +28.5 ps     +28.0 ps
hold at FF                 +5.6 ps      +5.8 ps
worst clock slew, TT       65.8 ps      39.9 ps
cell area                  12,305.7     12,305.8 um2
wire length                1,608,280    1,608,317 um
power at the workload      180.53 mW    180.53 mW
port skew, clk and aclk    --           19.5 and 9.0 ps
IR drop, VDD and VSS       --           2.43% and 2.49%
=========================  ===========  ===========

The row was taken out of ``signoff/pending`` (commit 5bce5c9) and the
whole run was made again without ``--record``, so that its ``record``
check compares the figures with those just written.
