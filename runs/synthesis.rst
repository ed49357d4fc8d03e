First synthesis
===============

This is the first synthesis of uoc2 with every unit in place, at the planned
``QUEUE_ROWS`` of 12. It was built from the slow-corner Liberty (SS, 0.63 V,
100 C) with the functional constraints, and the netlist is
``build/synth/uoc2.v``. The tools and the command are listed in
``tools/README.rst``. The RTL was still being edited during the run, so the
figures belong to the copy of the sources in ``build/synth/rtl`` and will move
with later edits.

Result
------

=============================  ==============================
figure                         value
=============================  ==============================
cells, macros excluded         79,795
flip-flops                     15,694 (16 register bits removed as unread)
clock gates                    1,780 (1,779 inferred)
buffers                        504
SRAM macros                    20
standard-cell area             11,958 um2
macro area                     25,333 um2
Vt share of cells              LVT 78.5%, SLVT 11.5%, RVT 10.0%
=============================  ==============================

The removed bits are ``tag_row_fill`` and ``tag_row_snp`` of both pipes and
the 12 bits of ``u_queue.u_rowalloc.row_reserved``, which nothing reads.
The standard-cell area is 27% above the 9,400 um2 that the first floorplan
assumed, before scan. The outline has to be recomputed from this netlist.

Flavours
--------

With the LVT, SLVT and RVT libraries all offered for logic, the build took
RVT for most gates and missed the clock by the synthesis estimate. Offering
RVT for inverters and buffers only met it, on the same RTL:

=======================  ============  ======  ======  ======
libraries for logic      estimate      LVT     SLVT    RVT
=======================  ============  ======  ======  ======
LVT, SLVT, RVT           -129 ps       34.4%   7.6%    58.0%
LVT, SLVT                +8 ps         83.9%   16.1%   0%
LVT, SLVT, RVT buffers   -17 ps        75.4%   12.3%   12.3%
=======================  ============  ======  ======  ======

The third set is the one in ``tools/synth.tcl``. The spread between the last
two is within the run-to-run noise of the estimate, and RVT keeps the leakage
of buffer trees down.

Timing
------

Three readings of the same netlist at the slow corner, all with ideal
clocks and before any placement:

============================================  ===========  ===========
reading                                       WNS          TNS
============================================  ===========  ===========
synthesis estimate of the layout              +1 ps        0
OpenROAD sta, no wire load                    -108 ps      -2.30 ns
synthesis timer, fan-out wires, no buffering  -312 ps
============================================  ===========  ===========

The estimate counts the buffers that placement will add on wide nets, so it
is the closest of the three. It also takes port budgets as counted from the
clock source, which makes the ``icb_out`` paths look critical there (latest
path ``u_icb.icb_north_q[110]`` to ``icb_out[110]``). Every figure that
involves the SRAM macros rests on their typical-only views and is an
estimate.

The ten worst endpoint groups by OpenROAD sta, with the start of the worst
path as the synthesis timer reports it:

=========  ======  ============================================  ==============================
slack      ends    endpoint group                                worst path from
=========  ======  ============================================  ==============================
-108 ps    16      ``u_fill.page_after_q[*]``                    ``evict_addr[*]``
-75 ps     1       ``u_fill.force_q``                            ``evict_addr[*]``
-62 ps     1       ``u_fill.receive_q``                          ``evict_addr[*]``
-59 ps     1       ``u_fill.fb_valid_q``                         ``evict_addr[*]``
-59 ps     1       ``u_fill.state[*]``                           ``evict_addr[*]``
-35 ps     96      ``g_bank[*].u_pipe.u_data*`` ``addr_in``      ``g_bank[*].u_pipe.d_block[*]``
-35 ps     32      ``g_bank[*].u_pipe.u_branch*`` ``addr_in``    ``g_bank[*].u_pipe.d_block[*]``
+15 ps     12      ``u_queue.u_rows.row_written[*]``             ``ren_ready``
+16 ps     1       ``u_fill.cancel_q``                           ``evict_addr[*]``
+39 ps     9       ``u_fill.ways_q[*]``                          ``u_fill.addr_q[*]``
=========  ======  ============================================  ==============================

The eviction address has 380 ps of input budget and then feeds a page
compare and increment before ``page_after_q`` and the fill state, so the fill
unit should register ``evict_addr`` before that logic. The macro address
paths select the line within the D-stage block from ``d_block`` and reach all
six data macros and both branch macros of a bank. With fan-out wires, the
rename register ``u_queue.u_rename_out.ren_uop[*]`` (730 ends, -198 ps from
``head``) and the row allocator (``free_at_least``, ``second``, ``oldest``)
are next, and the valid and PLRU bits of ``u_line_state`` (about 1,900 ends,
-113 ps) follow. ``build/synth/uoc2.groups.rpt`` lists every group.

Queue rows
----------

Each queue row costs about 2,300 cells and 584 flip-flops. These counts were
made on the same copy of the RTL with only ``QUEUE_ROWS`` changed:

============  ==========  ===========  ==========
QUEUE_ROWS    cells       flip-flops   estimate
============  ==========  ===========  ==========
8             71,671      13,358       0 ps
9             73,647      13,948       -17 ps
10            75,832      14,530       +5 ps
12            79,795      15,694       +1 ps
16            89,789      18,023       -19 ps
============  ==========  ===========  ==========

The placed count adds what layout inserts. On the interim netlist of the
first placement (58,437 cells), placement added 3,415 port buffers, 1,104
repair buffers, 1,200 spare cells, 182 tie cells and 9,463 ``INVxp33`` and
``INVxp67`` inverters, about 0.67 for each scan flop, besides 10,900 tap and
end cells. Without taps that is about 2,440 placed cells per row and about
97,000 placed cells at 12 rows. With these additions ``QUEUE_ROWS`` of 5
comes nearest 80,000 (about 80,200). The inverters come from cells that the
platform bars, and if the scan step stops adding them, 9 rows come nearest
(about 80,600). The first placement of this netlist decides between the two.

The first placement settled it: the scan step adds no inverters once it
swaps to the scan twins of the synthesized flops, but setup repair and the
spare cells still bring twelve rows to 98,032 placed cells. ``QUEUE_ROWS``
was therefore set to 5 (commit 747afcf). That netlist holds 66,237 cells
and placed as 79,979 cells in placement run 11 (``placement.rst``).

Checks
------

``make equiv`` proved the netlist equal to its copy of
the RTL (exit 0, in about two minutes), with ``scan_en`` held at 0,
``scan_out`` removed from both sides, and clock gates taken as enables. The
x values of the RTL were taken as free (``golden_x: dont_care``), because the
reference reads past the ends of arrays in ``uoc2_pipe``, ``uoc2_rowalloc``
and ``uoc2_rename_out``. The control rule was off, so glitches and the
``clk`` to ``aclk`` crossings were not checked by it.

``signoff run --early`` on the netlist, with a draft configuration, passed
``lock``, ``sdc``, ``constrained`` and ``exceptions`` in both modes. Slack
with parasitics, hold, and the structure, crossings and RTL checks of
sign-off were not run, because they need the placed and routed design and
the project's own sign-off configuration.
