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

What was not done
-----------------

The equivalence check of the planned netlist with the patched RTL did not
pass in the trial. Against the RTL with the A0 synthesis hints, eqcheck
paired too few registers. Against a synthesis of the priority RTL, it
paired the registers by name but read many of them as complements, and
reported 12,242 differing points with no difference in the logic. The
trial layout was not routed or timed.
