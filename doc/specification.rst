Ridgefield-UOC2 specification
=============================

Ridgefield-UOC2 (top module ``uoc2``) is the second-level decoded micro-op
store and the micro-op queue of one server core. Lines evicted from the
first-level micro-op cache are packed and kept in two set-parity banks of SRAM.
Two lookup pipes, one per bank, search the store and expand each hit line into
at most six 96-bit micro-ops, which are written into a queue that issues eight
micro-ops per cycle to rename. Lookups that miss are served by the legacy
decoders, whose rows enter the same queue. The block is implemented flat in
ASAP7 at 1.05 GHz, with about 80,000 placed cells and 20 SRAM macros.

The ports, formats, transfer rules and registers are given in the
*Ridgefield-UOC2 interface*. This document describes how the block works and
how it is built.

Organization of lines
---------------------

A fetch block is the decoded code that starts at one fetch address. It holds
up to 18 slots of 64 bits and therefore spans at most three lines of six
slots. The lines of one block are kept in different ways of a single set and
are chained by way pointers, following the trace cache described in "The
Intel Pentium 4 Processor" (Carmean, 2002), section "Inside the Execution
Trace Cache". The first line of a block (the head) carries the tag, and every
line except the last names the way of the next line. One read of a set's tag
row gives the hit way and every later way of the block, and the data of a
block of n lines is read in n consecutive cycles.

The 48-bit block address is split as follows.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - bank
     - ``addr[5]``
   * - set within the bank
     - ``addr[11:6]``
   * - tag (41 bits)
     - ``{addr[47:12], addr[4:0]}``
   * - 4 KB page (36 bits)
     - ``addr[47:12]``

Store and macros
----------------

Each bank holds 64 sets of 8 ways, 512 lines. Every macro is single-ported
and sits behind a wrapper (``sram_data``, ``sram_tag``, ``sram_branch``).

.. list-table::
   :header-rows: 1

   * - array
     - macro
     - size (um)
     - per bank
     - word address
     - organization
   * - data
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 6
     - ``{set, way[1:0]}``
     - two groups of three, group ``way[2]``, macro j of a group holding slot 2j
       in bits 63:0 and slot 2j+1 in bits 127:64
   * - tag
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - set
     - macro h holds ways 4h to 4h+3, way w in bits ``64*(w%4) +: 64``
   * - branch records
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
     - ``{set, way[1:0]}``
     - macro ``way[2]``, two 32-bit records per line

A read at a clock edge presents the word after that edge and holds it until
the next read. A write replaces the word and leaves the output unchanged. A
macro is never read and written in the same cycle. The wrappers carry their
own behavioural models, because the kit ships none for ``fakeram7_64x256`` and
its other models OR the written data into the old word.

Every macro has its signal pins on M4 along its western edge (eastern when
mirrored) and blocks M1 to M4 only. The Liberty views are typical only
(0.7 V, 25 C) with 218 ps clock to output and 50 ps setup and hold on every
input, and sign-off derates them by 10%. Every timing and power figure that
rests on them is an estimate.

The valid bits (1,024) and a 7-bit pseudo-LRU tree for each of the 128 sets
are flip-flops, so invalidation never writes an SRAM. Tree bit 0 is the root
(0 selects ways 0 to 3), bits 1 and 2 the second level, bits 3 to 6 the
leaves. The exact encoding, including the walk past disabled and held ways,
is documented in the line-state module. The macros have no write mask, so a
fill reads the tag row of its set and writes back the merged row.

Tag entry
---------

Each way of a tag row is a 64-bit entry.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - content
   * - 0
     - ``head``
     - the line is the first of its block
   * - 41:1
     - ``tag``
     - block tag, head lines only, 0 in the other lines
   * - 44:42
     - ``next``
     - way of the next line of the block, meaningful only when ``last`` is 0
   * - 45
     - ``last``
     - the line is the final line of its block
   * - 47:46
     - ``pos``
     - position of the line in its block, 0 to 2
   * - 59:48
     - ``kinds``
     - two bits per slot (slot i in ``kinds[2*i +: 2]``), encoded as on the
       eviction port
   * - 60
     - ``crosses``
     - the block runs into the next 4 KB page, copied into every line
   * - 63:61
     - ``spare``
     - 0

The ``last`` flag ends every chain, so a one-line block never follows a
``next`` field that was left at 0 into another block's line in way 0.

Pipeline
--------

Each bank has its own pipe. Cycles are counted from the cycle in which the
lookup is accepted at its port.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
     - registered at the end of the cycle
   * - 0
     - L
     - handshake at the stream's port
     - lookup register of the stream (two entries)
   * - 1
     - A
     - bank and tag-port arbitration, read of both tag macros of the bank,
       compare of the address with the fill buffer
     - A/T register
   * - 2
     - T
     - eight-way compare of the tag row under the valid bits, chain resolution
       from the same row, response
     - D register, or T hold register while D is busy, and the response
       register
   * - 3
     - D
     - reservation of the rows of the whole block (first cycle only), then in
       each cycle the data and branch read of one line and a pseudo-LRU touch
       of its way
     - R register
   * - 4
     - R
     - group select of the data outputs, fill-buffer bypass
     - line register for W and the branch-record output register
   * - 5
     - W
     - unpack and write switch into the reserved row
     - queue row
   * - 6
     - Q
     - up to eight micro-ops from a window of the three head rows
     - rename register

The T result is always registered. The tag macro's outputs change with the
next read, and a result held on them would be compared against the row of
another set. For the same reason a pipe issues no lookup at A unless its
result is sure to find a register. A lookup issues only when at most one of
the A/T, T hold and D registers is occupied, not counting a block that issues
its last line from D in this cycle, and the tag port is not taken by a forced
snoop read or withheld for a forced fill.

A hit moves from T into D when D is empty or issues its last line in that
cycle, otherwise into the T hold register. A miss or a dropped lookup ends at
T and takes no register. A block waits in D until its rows are granted, then
issues one line per cycle. R and W never stall. Q moves micro-ops into the
rename register when ``ren_ready`` is high or the register is empty.

Each bank's tag port takes one access per cycle, in this priority order:

1. forced snoop read,
2. lookup read,
3. fill tag write,
4. fill tag read,
5. snoop read.

Grants are decided in the cycle of the access. A row read for the fill or the
snoop is returned to it in the next cycle. On the data and branch macros the
read in D comes first, and a fill line write takes any cycle in which D reads
nothing.

The ways of the blocks in the T hold and D registers, every line of each
block, are reported to the fill unit as held. Lookups that matched the fill
buffer are tracked from A/T to R, and the buffer is kept while any of them
remains.

Lookup order and misses
-----------------------

The two lookup ports are independent streams (stream 0 on ``lkp0_``, stream 1
on ``lkp1_``). Each stream is kept in order, the two are unordered against
each other, and every micro-op leaves with its stream bit. A lookup goes to
the pipe of its bank. When the heads of both streams want one bank, A0 issues
stream 0, and stream 1 waits in its lookup register for as long as stream 0
keeps the bank. B0 alternates between the streams (see "B-step").

At A each lookup takes the next 3-bit sequence number of its stream. A
scoreboard per stream keeps each issued number until the lookup ends at T or
its reservation is granted. Misses and dropped lookups use numbers too, so the
head of a stream waits at A while the number after its own is still
outstanding. The allocator finds the oldest number on a ring that starts after
the next number to issue, and the wait keeps every outstanding number of the
stream within the seven places behind it. The wait is decided on a register
loaded from the scoreboard at the edge before, so it can last one cycle longer
than the number stays outstanding. Hits alone never reach it, since at most
six of them are outstanding per stream. A pipe's reservation is eligible only
for the oldest outstanding number of its stream, and a decoder row only when
its stream has none outstanding that was issued before the row entered the
decoder input register. Numbers issued after that wait behind the row. A
stream's rows are therefore reserved in its lookup order, although its blocks
may be read in both pipes at once.

A lookup hits when the store is enabled and either its address equals that
of the complete block in the fill buffer, which wins, or a valid head in its
set holds its tag and every line of that head's chain is valid. Otherwise it
misses. On a miss of stream s at T:

1. the stream enters its miss wait,
2. every lookup of stream s then in the lookup register is marked dropped,
   and every lookup of stream s that reaches A or T during the wait is
   dropped,
3. the stream's ready output (``lkp0_ready`` or ``lkp1_ready``) stays low
   until a decoder row of stream s with ``dec_last`` has been accepted.

The internal acceptance signal for that row is raised in the cycle after its
handshake. A miss and that signal in one cycle leave the stream waiting, for
the miss is newer. The front end resends the first dropped lookup after the
wait. Hits and misses are counted per stream, dropped lookups are not.

Fill
----

The fill unit accepts one block at a time, line by line. It packs the
non-empty slots of each line to slots 0 to k-1 in their order, with their
kinds, and sets the rest to empty slots of data 0. It holds up to three
lines, one block. The block becomes searchable in the cycle after its
``evict_last`` line is accepted and stays searchable until its commit ends or
it is cancelled. A lookup can match only a complete block.

The commit of a block of n lines in bank b and set s runs as follows.

1. Read the tag row of set s, then its valid bits and pseudo-LRU tree.
2. If a valid head in the row holds the block's tag, reuse that block's ways
   when it has n lines, otherwise treat its ways as victims too. If no head
   matches, choose n victims among the enabled ways that no lookup holds,
   invalid ways first in increasing way order, then by pseudo-LRU. When fewer
   than n such ways exist, the commit waits for the holds to end.
3. Clear the valid bits of the chosen ways and of every block to which a
   victim belonged.
4. Wait at least one cycle, and until no lookup in the bank's T hold or D
   register holds a chosen way, reused ways included.
5. Write the n data and branch lines, one per cycle.
6. Write the merged tag row.
7. Set the valid bits of the new lines and count one fill.

A commit that has been refused a grant for 16 cycles forces its bank. New
lookups of the bank are held at L, its T and D registers drain, and the fill
then takes the macros whenever they are free, until the commit ends.

To free the buffer, the fill unit drops the block from the search, waits
until no lookup that matched it remains before or in R, at least one cycle,
and then accepts the next block.

A block can be discarded through its ``evict_last`` line and never stored,
in the cases listed in the *Ridgefield-UOC2 interface*, section "Eviction
link". A disabled store, a configuration change of the block's bank, too few
enabled ways, a broken line order and a snoop match each discard it.

A block that is discarded in its buffer after a lookup matched it still
delivers to that lookup, because the buffer is kept until the lookup has
passed R.

Snoop
-----

A code-write snoop names a 4 KB page P. The snoop unit walks the 64 sets of
both banks at once. In each bank it reads one tag row whenever the tag port
is free, and a bank refused in one cycle is forced in the next, so that each
bank reads a row at least every other cycle. For every valid head whose page
is P, or is P-1 with ``crosses`` set, it clears the valid bits of every line
of that block. The way-disable masks are ignored. ``snp_ready`` is low for the
whole walk.

For the whole walk the fill unit compares the snoop page with the block in
its buffer or being committed, and with the line offered on the eviction
port. A match discards the block through its ``evict_last`` line and cancels
its valid-bit set. A match on an offered line is remembered, so that the
block is discarded when the line is accepted, even after the walk has ended.

Lookups continue during a walk. A lookup that hit at T before its block was
cleared still delivers the old micro-ops. This is safe because a fill never
chooses or writes a way held in T or D.

A walk clears by the row it read, on the valid bits of its clear cycle. A
fill that takes a way of a snooped block between the read and the clear has
already cleared that block, because at its tag read the fill clears every
chain of a valid head that holds a chosen way. The walk therefore clears
nothing of the new block, even when its clear falls in the cycle of the
fill's valid-bit set, where the clear wins. Valid bits are set for a whole
block and cleared for whole chains of valid heads or a whole bank, so every
valid head has every line of its chain valid. A hit also checks each line of
the chain. The protocol models (*Ridgefield-UOC2 protocol models*, section
"Findings") step the walk at message granularity and there can leave part of
a block valid, which the hit check covers.

Way disable and enable
----------------------

``CTRL.ENABLE`` turns the whole store on or off, and ``WAYDISb`` disables ways
of bank b (bit w set disables way w). A disabled store misses every lookup and
discards every evicted line. A fill never chooses a disabled way, and a block
with more lines than its bank has enabled ways is discarded, so a mask of
``0xFF`` drops every block of the bank while the eviction link keeps flowing.

A change of the enable clears every valid bit of both banks, and a change of
bank b's mask clears every valid bit of bank b. A change made by an AXI4-Lite
reset counts. Writing the value already held changes nothing. The clear also
cancels the pending valid-bit set of any commit to a cleared bank and
discards any block of that bank being received or buffered, through its
``evict_last`` line. A block whose earlier lines were dropped while the store
was disabled stays discarded up to its ``evict_last`` line when the store is
enabled again. A disabled way therefore never holds a valid line, and no
stale block returns when a way is enabled again.

Queue and rename
----------------

The queue holds ``QUEUE_ROWS`` rows of six 96-bit micro-op entries, one line
per row. The accepted range is 4 to 16 rows. The block is built with five
rows, the count that brings the placed design nearest 80,000 cells (see
"Sizing" below). Rows are allocated in one circular
order and read in the same order. A block reserves all its rows in its first
cycle in D, at rows r, r+1 and r+2 modulo ``QUEUE_ROWS``.

A reservation is granted only when enough rows are free for every line of the
block. When an eligible requester is refused for lack of rows it becomes the
waiting requester, and no other requester (the other pipe or the decoders)
may reserve until it has been granted. Simultaneous requests are ordered pipe
0, pipe 1, decoders. A multi-line block therefore cannot be passed by a
stream of single-line blocks.

The write switch has two ports. Each pipe writes at most one line per cycle
and has a port. A decoder row waits in the decoder input register until its
rows are reserved and a port is free. The unpack turns a packed line into its
micro-ops, one for each plain slot and one for each long-immediate slot with
the following immediate slot, packed to entries 0 to k-1.

The rename register takes up to eight micro-ops in queue order from a window
of the three head rows. A row is released when its last micro-op has moved
into the rename register.

Branch records
--------------

Each line carries two 32-bit branch records, which are stored with the line.
For every hit line the pipe of the bank registers the line's records in R
for its own ``bpu`` port, with the lookup's stream and tag and the line's
position and last flag. The records of a fill-buffer hit come from the buffer.
The predictor matches records by stream and tag, so the order between the two
ports is free.

Registers
---------

An AXI4-Lite slave on ``aclk`` holds the enable, one way-disable mask per bank,
32-bit hit and miss counters per stream, one fill counter and, in B0, the
sticky status bit of "B-step". Its inputs are
registered on ``aclk`` before any decoding, and it takes one read and one
write at a time. The counters are kept in the core domain and read across
the synchronous boundary. The register map is given in the
*Ridgefield-UOC2 interface*, section "Registers".

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in ``func``
     - period in ``shift``
   * - ``clk``
     - port
     - 0.95238 ns (1.05 GHz)
     - 10 ns (100 MHz)
   * - ``aclk``
     - ``clock_gate`` wrapper on ``clk``, enable ``aclk_en``
     - 1.90476 ns (525 MHz)
     - 10 ns, gate held open by ``scan_en``

One clock tree from ``clk`` serves every register and macro. ``aclk_en`` comes
from the core's clock controller, which drives the same enable to the
AXI4-Lite master. It is high in the core cycle before each ``aclk`` rising
edge, so both ends agree on the phase of ``aclk``. There are no asynchronous
clocks, and paths between ``clk`` and ``aclk`` are timed as single-cycle paths
of ``clk``.

Setup and hold are met at SS, 0.63 V, 100 C, and hold also at FF, with 30 ps
setup and 8 ps hold uncertainty. Other gating of queue rows, fill entries and
pipeline registers is inferred or instantiated through the ``clock_gate``
wrapper.

Resets
------

Each clock domain has its own synchronous, active-low reset. Registers use
synchronous resets because no ASAP7 scan flop has an asynchronous one.

The core reset ``rst_n`` is registered once into the internal reset. The
lookup responses, the branch records and the rename register's valid bits are
also cleared at every edge that samples ``rst_n`` low, and the AXI4-Lite
readies are loaded low at every ``aclk`` edge that samples it low. The valids
are therefore low from the first edge of a reset, and the readies from its
first ``aclk`` edge. The internal reset clears the valid bits and the pseudo-
LRU trees (to zero), the lookup registers, the pipes, the scoreboards and miss
waits, the queue, the rename register, the fill buffer and any snoop walk.
The counters are cleared two core cycles after the internal reset rises. A
read accepted at the first ``aclk`` edge after ``rst_n`` falls loads its data
at the next ``aclk`` edge, which is no later than that clear, so it returns
the count from before the reset. The port readies open two cycles after the
internal reset ends. The
AXI4-Lite registers keep their values, and the pass-through bus has no reset.

The AXI4-Lite reset ``s_axi_aresetn``, sampled on ``aclk``, returns the enable
and masks to their defaults and drops outstanding AXI responses. The core
keeps running, and a bank whose configuration changes is cleared as described
under "Way disable and enable". The AXI port accepts nothing while either
reset is asserted, because its counters are in the core domain. The behaviour
at the ports is given in the *Ridgefield-UOC2 interface*, section
"Conflicts and ordering".

Test
----

The block has full scan. Every flip-flop, the spare flip-flops included, is on
one of 32 chains (``scan_in[31:0]`` to ``scan_out[31:0]``), stitched by
location after global placement with the chain ends near their pins. In
``shift`` the clock-gate wrappers are held open by ``scan_en``, so every
register is clocked by ``clk`` at 100 MHz. The SRAM macros are not on the
chains.

Floorplan
---------

The RTL is frozen, and the outline is fixed from the frozen netlist: 10,438
um2 of cells with scan flops and 25,887 um2 of macros at 62% starting
utilization and 1.6:1 give a core of 306.288 x 191.430 um (58,633 um2) inside
a die of 310.608 x 195.750 um (60,801 um2). Bank 0 lies in the southern half
and bank 1, mirrored, in the northern half. The region widths below are the
plan's, and the floorplan script derives the placed ones from the core and
prints them: a west strip of 15.12 um, tag and branch columns of 2 x 33.25 um
around a compare channel of 16.20 um, three data pairs of 44.24 um with
channels of 10.80 um, a bus channel of 20 um and an east region of 55.42 um,
with a spine of 23.43 um between the data halves.

.. list-table::
   :header-rows: 1

   * - region
     - width (um)
     - content
   * - west strip
     - 12
     - lookup, snoop and eviction port registers
   * - tag and branch columns
     - 2 x 33.25, channel 12
     - two columns, south to north a bank 0 tag, a bank 0 branch, a bank 1
       branch and a bank 1 tag macro, pins facing the central compare channel
   * - data field
     - 3 pairs of 2 x 16.72 with a 10 um channel, bus channel 20
     - three mirrored data pairs per half, pins facing their shared channel,
       with the pass-through channel between the second and third pairs
   * - east region
     - 50
     - write switch, queue and AXI4-Lite registers

A spine of about 20 um between the halves carries the fill write data and the
pipes' control. The fill buffer lies in the spine east of the columns, and
the fill write data crosses the macros on M5 to M7, which the macros leave
free. The pass-through bus runs from the south edge to the north edge with
one register stage in each half.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - eviction, lookup, snoop, branch records
   * - east
     - decoders
   * - north
     - rename, pass-through exit
   * - south
     - pass-through entry, AXI4-Lite, clock, resets, test

Signals route on M1 to M7. SLVT is used on at most 28% of the cells. Spare
groups of 24 cells, about 2% of the instances in all, lie on a grid that
keeps every standard cell within 30 um of a group, with extra groups at the
write switch, the A-stage arbitration, the pipes' T hold and D registers, the
snoop unit and the AXI4-Lite registers. Each group holds three scan flops,
three XOR2 and three AOI22, two each of OAI22, NOR2, NAND2, NAND3, NOR3 and
AOI21, and one OAI21, inverter and buffer, with a tie-low cell for their
inputs.

Power and IR drop
-----------------

The grid runs rails on M1 and M2, straps on M5, M6 and M7, and power straps on
M8 and M9, fed from above, all at a pitch of 10.8 um. Static IR drop must stay
within 3% of the supply on each rail. The block is implemented flat, so it
takes the whole budget. The analysis uses these macro powers at full rate,
with the cell power taken from the activity of the workload run.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - power each (mW)
     - total (mW)
   * - ``fakeram_256x128``
     - 12
     - 5
     - 60
   * - ``fakeram7_64x256``
     - 4
     - 5
     - 20
   * - ``fakeram_256x64``
     - 4
     - 3
     - 12
   * - all macros
     - 20
     -
     - 92

The drop is analysed with the block fed over its supply pins, the M9 straps
across the whole core, because the chip's grid lands on every strap and its
bump map is not part of this block. A feed from a few bump points would give
a larger drop. The release run of release 1.2 (route run G3) read 1.93% on
VSS and 2.40% on VDD, so the margin to the limit is 0.60 points on VDD.

Throughput and latency figures
------------------------------

The testbench's workload run reports these figures, and the sign-off limits
hold them to the requirements.

.. list-table::
   :header-rows: 1

   * - figure
     - measured over
     - limit
   * - ``queue_rows``
     - the value of ``QUEUE_ROWS``
     -
   * - ``rename_upc``
     - micro-ops accepted by rename per cycle over at least 200 cycles of the
       sustained phase, in which both streams look up single-line hits of six
       micro-ops in alternating banks and ``ren_ready`` stays high
     - ``rename_upc / (8 * min(queue_rows, 12) / 12)`` at least 0.99
   * - ``hit_lines_per_cycle``
     - lines written into the queue per cycle over a burst of
       ``min(QUEUE_ROWS, 12) / 2`` pairs of single-line hits in different banks
       into the empty queue
     - at least 2.0
   * - ``lookup_to_rename_cycles``
     - the most cycles from a lookup's acceptance to its first micro-op at
       rename, over single-line hits with the queue empty, with and without
       one cycle of bank conflict
     - at most 8

Derived sizes and margins
-------------------------

Outline
~~~~~~~

The macro area is 12 data macros of 1,404.5 um2, 4 tag macros of 1,556.1 um2
and 4 branch macros of 702.2 um2, together 25,887 um2. The plan estimated
9,400 um2 of synthesized cells including scan, which at 62% utilization and
1.6:1 gave 188.6 um by 301.8 um. The frozen netlist (five queue rows) holds
10,438 um2 of cells when every flop is counted at its scan flop's size, so
the area is (25,887 + 10,438) / 0.62 = 58,589 um2, and the core is 306.288 um
by 191.430 um after rounding to the placement grid.

The macro columns use 2 x 46.8 + 2 x 42.0 = 177.6 um of the 191.4 um height.
In the data field each half holds one data macro height, so the halves leave
191.4 - 2 x 84.0 = 23.4 um for the spine. Across the width the west strip,
the columns and their channel take 15.12 + 2 x 33.25 + 16.20 = 97.8 um, the
three data pairs 3 x 44.24 = 132.7 um, the bus channel 20 um and the east
region 55.4 um, 305.9 um of the 306.3 um width.

Rows and their turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~

A row is reserved in D (cycle 3) and released at Q (cycle 6), so a row of a
single-line block is held for four cycles. To pass eight micro-ops per cycle
to rename, 32 micro-ops must be in flight, which is six rows of six or eight
rows of four. The pipes deliver at most two lines per cycle, so lines of
fewer than four micro-ops cannot supply eight per cycle whatever the row
count.

A later line of a block holds its row one or two cycles longer, because all
the block's rows are reserved in its first D cycle, so a row is held at most
six cycles. R rows held for h cycles carry at least R x k / h micro-ops per
cycle for lines of k micro-ops. With k = 4 and h = 6 this is 8R/12, which is
the proportional rate below 12 rows and exactly eight per cycle at 12 rows.
A row that rename takes in two pieces is held one more cycle. Lines of five or
six micro-ops absorb that (5/7 and 6/7 both exceed 4/6), and in the workload
run (single-line blocks of six) a row is held at most five cycles, giving
6R/5 micro-ops per cycle against the 8R/12 required.

The burst figure needs ``min(QUEUE_ROWS, 12)`` free rows, one per line, which
the empty queue provides, so both pipes write a line in every cycle of the
burst.

Sizing
~~~~~~

A queue row costs about 2,300 synthesized cells and places as about 2,700,
with its share of spare cells and repair buffers. At 12 rows the first
placement held 98,032 cells, 18% above the planned 80,000. Five rows bring
the placed design to about 80,000 cells (80,436 in route run F1) and lower
the rename rate from 8 to the proportional 8 x 5 / 12 = 3.33 micro-ops per cycle that the specification
accepts. The clock tree, hold repair and the repairs after routing add about
7,230 cells, 2,850 of them hold buffers (694 at SRAM inputs, 449 on scan
paths and 1,707 on other paths, most of them inputs whose hold budget
starts at 0 ps), so the routed block holds about 88,000 cells (87,666 in
route run G3). Hold is repaired on estimates before routing and set on the
extracted layout afterwards, where the buffers that the paths do not need
are taken out again. The workload run measured 6.70 micro-ops per cycle with five rows,
twice the proportional rate. The burst figure takes ``min(5, 12) / 2`` = 2
pairs into the five free rows.

Latency
~~~~~~~

The stages L, A, T, D, R, W and Q each end in a register, and the rename
register is loaded at the end of Q. The first micro-op of a single-line hit
is therefore offered to rename seven cycles after its acceptance with the
queue empty. One cycle lost to a bank conflict at A makes it eight, which
meets the limit of eight.

Mixed-block line rate
~~~~~~~~~~~~~~~~~~~~~

Each pipe reads one line per cycle in D, whatever the length of its blocks.
A block moves from T or the T hold register into D in the cycle in which the
block ahead issues its last line, so a pipe with blocks waiting loses no
cycle between them. A block's rows are reserved in its first D cycle. A
stream's younger block in the other pipe can be granted in the same cycle as
its older block, so it waits only while the older block has no grant and
never for the older block's lines. With rows free, two pipes that both hold
blocks therefore write two lines into the queue per cycle, for any mix of
one-line and multi-line blocks.

The mixed run measures this in a burst into the empty queue. Stream 0 looks
up a two-line block in bank 0 and then a one-line block in bank 1, and stream
1 a one-line block in bank 1, so that stream 0's second block is read in
pipe 1 beside its first block's second line. The four lines need four rows,
within the four to 16 of ``QUEUE_ROWS``. The figure
``mixed_lines_per_cycle`` counts branch records from the first to the last,
both cycles included, and must be at least 2.0. A pipe that waited for an
older block of its stream in the other pipe would give 4 lines in 3 cycles.

Over longer runs the queue limits the rate. Five rows, each held four to six
cycles, carry at most 5/4 lines per cycle, and rename takes at most 8/6 lines
of six micro-ops per cycle.

Fill bound
~~~~~~~~~~

Lookups have priority on a bank's macros, so without a limit two streams in
one bank could starve a fill. After 16 refused cycles the fill forces its
bank. The force stops new lookups, and the bank's A/T, T hold and D
registers drain in at most nine line cycles (three blocks of three lines).
The tag read (two cycles at most, since a forced snoop read can take one),
the returned row and the clear overlap that drain. The line writes need D to
be idle, so the commit ends at most 16 + 9 + 3 + 2 + 1 = 31 cycles after it
begins (refused cycles, drain, three line writes, a tag write that a snoop
read can delay by one, and the valid-bit set), provided that queue rows are
granted without waiting. The commit begins in the cycle after the
``evict_last`` handshake, and ``evict_ready`` is high again from the second
cycle after the commit ends, once no lookup that matched the buffer remains.
While rename stalls, D cannot drain and the bound
does not hold. An uncontended commit of
n lines uses its bank's macros for n + 2 cycles (tag read, n line writes, tag
write).

Snoop bound
~~~~~~~~~~~

Both banks are walked at once, 64 sets each. A bank refused in one cycle is
forced in the next, so each bank reads at least one row every two cycles and
its last read is issued by cycle 128 of the walk. The row returns one cycle
later and its clear is issued in the cycle after that, so the walk ends by
cycle 131 after the handshake, within the specification's limit of 140
cycles.

Capacities
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - storage
     - size
     - reason
   * - queue
     - ``QUEUE_ROWS`` = 5 rows of 6 micro-ops (30 micro-ops, 2,880 bits)
     - the cell budget (see "Sizing"); the turnaround above gives the rate
   * - rename register
     - 8 micro-ops
     - rename width
   * - fill buffer
     - 3 lines, one block (3 x 460 bits of slots, kinds and records, plus the
       address)
     - the largest block, committed before the next is accepted
   * - lookup register
     - 2 lookups per stream
     - one waiting at A and one arriving behind it
   * - lookups in a pipe
     - A/T, T hold and D (three blocks) and the line in R
     - the rule for issuing at A
   * - sequence numbers
     - 3 bits per stream
     - at most seven outstanding per stream, hits, misses and dropped
       lookups together, because a head waits at A while the number after
       its own is outstanding. Hits alone hold at most six (three per pipe).

B-step
------

B0 changes only routing metal and vias and builds its logic from spare cells.
Each change is an RTL patch on A0 and a script on the routed A0 database,
proved equivalent to the patched RTL and signed off with the same limits as
A0. B0 makes two changes, and everything else behaves as in A0.

Alternating conflict priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A conflict is a cycle in which both lookup registers hold a head that may go
(one not held by the sequence-number wait of "Lookup order and misses") and
both heads want the same bank. A0 offers the bank the head of stream 0. B0 adds a
priority bit to the lookup input, ``turn``, which names the stream that the
bank is offered in a conflict (0 for stream 0), and the other head waits.
Outside a conflict each head is offered to its own bank as in A0. The
outcome seen at the ports is given in *Ridgefield-UOC2 interface*, section
"Conflicts and ordering".

``turn`` toggles at the end of every conflict cycle in which the bank takes
the offered lookup. A conflict cycle in which the bank takes nothing, because
its pipe is full or a forced fill or forced snoop read holds it, is not
counted and leaves ``turn`` as it is, so that a stall pattern cannot choose
the winner. Cycles without a conflict leave it as well, even when one stream
issues alone. Successive conflicts that the bank takes therefore go to
alternate streams.

Stream 0 yields when ``turn`` is 1, stream 1 holds a head that may go and the
heads want one bank. The arbitration reads ``head_go``, a register per stream
loaded with the next value of ``head_valid`` without the sequence-number
wait, and only the arbitration and the pop terms read it. B0 gates
``head_go[0]`` with the yield at the root of its repeater tree, so a deferred
head stays in its register through the A0 occupancy logic, which reads
``head_valid`` and the pops. The yield feeds the selects of the tag address,
and the path from ``head_go[0]`` to the fill-buffer compare at A leaves room
for one spare gate only. Each inverter that the register drives at the root
of its tree therefore keeps its input, and its readers move to an AOI21 of
the register's output and the two terms of the yield, which gives the
inverter's value gated. A decode of ``turn`` and ``head_go[1]`` would add a
gate and the late output of a register that lies far from the arbitration.
B0 therefore keeps a second register, ``turn1_held``, loaded in every cycle
with the next values of ``turn`` and ``head_go[1]`` together, and a register
of the heads' bank compare, ``same_bank``, loaded from their next banks.
Stream 0 yields on these two registers alone, which lie in the spare group
beside ``head_go[0]`` and store the complements of their values, so that
their outputs are the yield's terms. ``turn1_held`` equals ``turn & head_go[1]`` in every cycle
outside the core reset, which an assertion in the lookup input checks. The
gates of the toggle and of ``turn1_held`` lie on the paths into the two
registers, which end later in the cycle than the yield.

Both registers are spare flip-flops, which have no reset pin and hang on
ungated leaves of the core clock tree like every spare flip-flop. The core
reset clears them synchronously, through a gate on D, as it clears the other
registers of the lookup input, so the first conflict after a reset goes to
stream 0. The registers of ``head_go`` have no clock gate, so the D input of
``head_go[1]`` carries its next value in every cycle.

The change lies on the tag-address path of the A-stage arbitration: the
selects of ``a_stream``, ``a_addr``, ``a_ltag``, ``a_seq`` and ``a_drop``
and both pop terms now depend on ``turn1_held``.

Status bit
~~~~~~~~~~

``STATUS.SNOOP_IN_USE`` (bit 0) records that a snoop walk cleared a line
that a lookup still held. The snoop unit looks for such a clear in the clear
cycle of a row, the cycle after its compare cycle, in which the line state
applies the registered clear mask ``ls_s_clr_mask``. Each bank keeps the
set of that row in ``clear_set``, loaded from ``row_set`` in every cycle.
Bank b finds a clear in use when the T hold or D block of pipe b (see
"Pipeline") is valid, lies in ``clear_set`` and has its first way in copy 0
of the registered mask. A walk clears whole blocks, so a held block has its
first way in the mask exactly when the mask covers any of its lines, and
only the first way (``way[0]`` of the block register) is compared. A clear
in use in either bank is registered in ``sn_in_use``, which sets the bit at
the end of the following cycle, two cycles after the compare cycle.

The compare starts from registers only and its result is registered once
more, because the spare cells cannot carry the late ``clear_mask`` of the
compare cycle through the compare within the 952 ps clock period.

A write of 1 to bit 0 with ``s_axi_wstrb[0]`` set clears the bit in one core
cycle, the first of the ``aclk`` cycle in which the write takes effect, which
is the core cycle after the ``aclk`` edge that completes both write
handshakes. A set in that core cycle wins over the clear, and a set in the
second core cycle of that ``aclk`` cycle sets the bit again. The write data
of an ``aclk`` cycle is registered, so the clear is decoded from registers
and taken into a spare flip-flop on ``clk`` within one core cycle.

The core reset clears the bit together with the counters, two core cycles
after the internal reset rises, and the bit stays clear while the reset
holds the snoop unit. ``clear_set`` and ``sn_in_use`` have no reset. The
reset clears ``row_due`` and the registered mask one cycle after it rises,
so ``sn_in_use`` is 0 from the cycle in which the counters are cleared. A
set that was in flight when the reset rose is overridden by that clear. The
AXI4-Lite reset leaves the bit unchanged.
