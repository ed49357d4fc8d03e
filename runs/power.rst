Power grid
==========

The B-step is a metal-only change and cannot touch the power grid, so the
static IR drop of the A0 grid needs its margin now. The first whole sign-off
run of route run C11 read 2.98% on VSS and 2.69% on VDD against the limit of
3% per rail. These runs found where the drop peaks, changed the grid in
``flow/pdn.tcl`` and routed the block again. The macros have a typical view
only, so every power and drop figure is an estimate.

The drop is read by sign-off's ``ir`` check alone, on a scratch copy of
``signoff/uoc2.toml`` whose layout files point to the run's own folder
(``signoff run CONFIG --only ir,grid``). The check feeds each net over its
M9 pin shapes, takes the cell power of the workload run on the routed
netlist and the macro powers of the specification (180 mW in all), and uses
the kit's layer resistances.

Grid
----

=====  ===========  ===========  =========================================
layer  width (um)   pitch (um)   connects
=====  ===========  ===========  =========================================
M1     0.018        every row    cell rails
M2     0.018        every row    over the M1 rails, to M5 by a V2 to V4 stack
M5     0.12         10.8         rails, macro M4 pins, M6
M6     0.288        10.8         M5, M7
M7     0.544        10.8         M6, M8 (21.6 in C11)
M8     1.6          10.8         M7, M9
M9     1.6          10.8         block pins
=====  ===========  ===========  =========================================

Each layer carries a VDD and a VSS strap per pitch. The M7 pitch is the
only change.

Hot spots in C11
----------------

The drop maps of the first whole sign-off run (``ir/VSS.voltage.csv`` and
``VDD.voltage.csv``) peak in two places.

*VSS, 20.8 mV at (65.1, 155.0) um.* The rows of the compare channel between
the tag columns run from x = 51.6 to 65.7 um. With straps every 10.8 um the
channel holds exactly one M5 pair (VSS at 56.46 um), because the pairs on
either side lie over the macros. East of it 9.2 um of M1 and M2 rail is fed
from one end only, and 12.3 mV of the drop lies along it. The remaining
8.5 mV is the grid above the strap. At the far end sit the driver of clock
leaf 207 (31 uW) and an SRAM clock buffer (17 uW), in the two rows that
share the VSS rail at y = 155.0 um. On VDD each of them has a rail of its
own, so VDD reads only 16.8 and 14.8 mV there. That shared rail is why VSS
peaks above VDD. The other channels between macros (8.6 to 14.5 um wide)
have the same single strap, with stubs of up to 10.2 um.

*VDD, 18.8 mV at (222.3, 107.7) um.* The top row of the spine, under
``u_data2`` of bank 1. The drop here is no stub. It climbs from 9 mV over
some 20 um of rows, and VSS reads 15.0 mV in the same place. About half the
current of the block (92 of 180 mW) is macro current, which enters the M5
straps over the macros and must cross the thin M6 straps to M7. At a pitch
of 21.6 um the nearest M7 strap can be 10 um away. The west macro of each
data pair also lands on only one M5 strap of each net. VDD reads more than
VSS over most of the die (median 4.8 against 3.4 mV).

Fix
---

Before any layout run, the grid was rebuilt on the routed C11 database in
a scratch session (``pdngen -ripup``, then the changed script) and solved
with sign-off's own drop script. The figures are worst and mean drop.

=========================  ==============  ==============
grid                       VSS             VDD
=========================  ==============  ==============
C11, rebuilt               2.96%, 3.6 mV   2.62%, 4.7 mV
M5 at 5.4 um               1.65%, 3.2 mV   1.95%, 4.2 mV
M6 at 5.4 um               2.55%, 2.1 mV   1.90%, 2.3 mV
M7 at 10.8 um              2.33%, 2.0 mV   2.23%, 2.5 mV
M5 at 5.4, M7 at 10.8 um   1.12%, 1.5 mV   1.34%, 1.9 mV
=========================  ==============  ==============

M5 at 5.4 um removes the channel stubs and gives each data macro three
straps per net. It was routed first (IR1) and stopped at the flow's overflow
check with one track of M2 overflow at the east mouth of the compare
channel (66.7, 101.0 um). The same flow with the C11 grid (IR0) also
stopped there, with one track at the west mouth (50.2, 103.7 um), so that
track cannot be laid on the M5 straps alone. M7 at 10.8 um halves the
mean drop on both rails and takes nothing from M2 to M5, and it routed
clean (IR3). It is the change in ``flow/pdn.tcl``.

Runs
----

All runs placed and routed the synthesized netlist of C11 on 4 threads
(``make pnr-final PNR_DIR=build/pnr_ir PNR_THREADS=4``). IR0 and IR3 took
the spare-cell script as it stood in the working tree, which places 1,600
spare cells (1,440 in C11), and share every other input except the grid.
Both differ from C11 in threads and spares. Slack is in ps from
the flow's own reports, setup at the slow corner and hold at the fast
corner, at the stage named.

=====  ===========  =========  ======  =====  ========  ===  ======  ======  ======
run    grid         stage      WNS     hold   overflow  DRC  cells   VSS     VDD
=====  ===========  =========  ======  =====  ========  ===  ======  ======  ======
C11    C11          6_final    +15.9   +7.0   0         0    88,732  2.98%   2.69%
IR0    C11          5_1_grt    +0.4    +9.9   1         --   89,899  --      --
IR1    M5 at 5.4    5_1_grt    --      --     1         --   --      --      --
IR3    M7 at 10.8   6_final    +14.4   +9.0   0         0    91,428  1.97%   2.40%
=====  ===========  =========  ======  =====  ========  ===  ======  ======  ======

IR3 reads 13.8 mV on VSS and 16.8 mV on VDD, and the mean drop fell from
3.6 to 2.1 mV on VSS and from 5.0 to 2.7 mV on VDD at the cell pins. VDD now peaks at
(65.1, 149.9) um, at an SRAM clock buffer on the east end of a compare
channel row of bank 1, a stub of the same kind as the VSS peak of C11. VSS
peaks in the spine under ``u_data2`` of bank 1 (225.2, 107.5 um).

The sign-off checks ``slack`` and ``electrical`` were run on IR3
(``--only slack,electrical``). Slack passed with +24.9 ps of setup at SS
and +9.6 ps of hold (C11: +29.0 and +6.0). Electrical failed on slew:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 424 s
           fail slew/func/SS: 8 pins over; worst _085517_/B 0.3624 ns (at most 0.32), _095185_/A2 0.3624 ns (at most 0.32)
           fail slew/shift/SS: 8 pins over; worst _085517_/B 0.3624 ns (at most 0.32), _095185_/A2 0.3624 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 425 s

The 8 pins lie on two nets in the west of bank 0. The worse one is driven
by an AO32x1 in the compare channel at (52.2, 80.5) um and runs to two
gates in the west strip, 21 um away across ``u_branch0``. The router took
113 um of wire for it (45 um on M5), around the tightest area of the
global route at (47.9, 77.5) um, where 128% of what detailed routing can
fill is asked. Design repair runs only before detailed routing, with a
20% slew margin, and this detour is far beyond it. C11 had no such pin.
The flow's own report counts them too (``max_slew_violations 8``).

The pins stay on their edges and in their regions, and the M9 pin shapes
of VDD and VSS are unchanged. The IO placer put 43 of the 3,456 signal pins
in other slots than in C11, exactly as in IR0, so the grid moved none.

.. image:: ../doc/images/ir_drop.png
   :width: 640
   :alt: drop maps of C11 and IR3, VSS above VDD

Drop maps of C11 (left, first whole sign-off run) and IR3 (right, ``ir``
check alone), VSS above VDD, one pixel per 0.5 um, blue at 0 and red at
21 mV. Macros and halos are grey, and a white box marks each rail's worst
pin. Drawn by ``scripts/drop_map.py`` from the voltage files of both
checks.

What failed or went unchecked
-----------------------------

IR3 fails sign-off's electrical check on the slew of 8 pins (above), so it
is not yet a layout to sign off. IR1 ran before the spare-cell script
changed in the working tree, and its timing reports were overwritten, so
only its overflow is kept. A first
route of the M7 grid (IR2) picked up clock-tree scripts that were being
edited in the working tree at the time, so it was set aside and routed
again as IR3 (it read 2.08% on VSS and 2.19% on VDD). The single-track
overflow at the compare channel's mouths comes and goes with the inputs,
as in C1 to C8. No whole sign-off was run on IR3, and ``build/pnr/final.def``
still holds C11. The worst pin of IR3 sits on a channel stub. M5 at 5.4 um
on top of M7 at 10.8 um would take both rails near 1.3%, once the mouths of
the compare channel have a track to spare.
