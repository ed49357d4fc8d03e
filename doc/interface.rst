Ridgefield-UOC2 interface
=========================

Every port of ``uoc2`` except the AXI4-Lite slave is sampled and driven at the
rising edge of ``clk``. The AXI4-Lite slave runs on ``aclk``, which is ``clk``
gated by ``aclk_en`` so that it has a rising edge every other core cycle, and
its signals change only after ``aclk`` edges.

Conventions
-----------

A transfer on a valid/ready pair takes place at a rising edge at which both
are high. The sender raises valid without waiting for ready and holds valid
and the payload until the transfer. Every ready output is registered.
Lookup responses and branch records have no ready and must be taken whenever
they are valid.

Cycle 0 of a transfer is the cycle at whose ending edge it takes place. An
output "in cycle n" is driven from the edge that ends cycle n-1.

The budget of a port is its external delay, counted from the mean clock
arrival at the registers, with 0 ps as the minimum. For an input it is the
latest arrival after the clock edge, and for an output the time the receiver
needs before the next edge. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and
outputs see 5 fF. In mode ``shift`` every port has a budget of 4 ns.

Ports
-----

Clock, reset and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - dir
     - width
     - clock
     - budget (ps)
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.05 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 380
     - core reset, synchronous, active low
   * - ``aclk_en``
     - in
     - 1
     - ``clk``
     - 380
     - high in the core cycle before each ``aclk`` rising edge, alternately
       high and low in ``func``, during either reset too
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 380
     - scan shift enable, low in ``func``
   * - ``scan_in``
     - in
     - 32
     - ``clk``
     - 380
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - ``clk``
     - 380
     - scan chain outputs

Eviction link (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - dir
     - width
     - clock
     - budget (ps)
     - meaning
   * - ``evict_valid``
     - in
     - 1
     - ``clk``
     - 380
     - a line is offered
   * - ``evict_ready``
     - out
     - 1
     - ``clk``
     - 380
     - the line is accepted at this edge
   * - ``evict_addr``
     - in
     - 48
     - ``clk``
     - 380
     - block address, the same on every line of a block
   * - ``evict_slot``
     - in
     - 384
     - ``clk``
     - 380
     - six 64-bit slots
   * - ``evict_kind``
     - in
     - 12
     - ``clk``
     - 380
     - kind of each slot
   * - ``evict_br``
     - in
     - 64
     - ``clk``
     - 380
     - two branch records
   * - ``evict_pos``
     - in
     - 2
     - ``clk``
     - 380
     - position of the line in its block, 0 to 2
   * - ``evict_last``
     - in
     - 1
     - ``clk``
     - 380
     - final line of the block
   * - ``evict_cross``
     - in
     - 1
     - ``clk``
     - 380
     - the block runs into the next 4 KB page, the same on every line

Lookup streams (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

N is 0 for stream 0 and 1 for stream 1.

.. list-table::
   :header-rows: 1

   * - name
     - dir
     - width
     - clock
     - budget (ps)
     - meaning
   * - ``lkpN_valid``
     - in
     - 1
     - ``clk``
     - 430
     - a lookup is offered
   * - ``lkpN_ready``
     - out
     - 1
     - ``clk``
     - 430
     - the lookup is accepted at this edge
   * - ``lkpN_addr``
     - in
     - 48
     - ``clk``
     - 430
     - fetch-block address
   * - ``lkpN_tag``
     - in
     - 4
     - ``clk``
     - 430
     - label chosen by the front end, returned with the response and the
       branch records, never checked
   * - ``lkpN_resp_valid``
     - out
     - 1
     - ``clk``
     - 430
     - a response is presented
   * - ``lkpN_resp_kind``
     - out
     - 2
     - ``clk``
     - 430
     - 0 hit, 1 miss, 2 dropped (3 is not used)
   * - ``lkpN_resp_tag``
     - out
     - 4
     - ``clk``
     - 430
     - ``lkpN_tag`` of the lookup answered

Code-write snoop (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - dir
     - width
     - clock
     - budget (ps)
     - meaning
   * - ``snp_valid``
     - in
     - 1
     - ``clk``
     - 430
     - a snoop is offered
   * - ``snp_ready``
     - out
     - 1
     - ``clk``
     - 430
     - the snoop is accepted at this edge, low during a walk
   * - ``snp_page``
     - in
     - 36
     - ``clk``
     - 430
     - written 4 KB page, address bits 47:12

Branch records (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

N is the bank, 0 or 1, whose pipe read the line.

.. list-table::
   :header-rows: 1

   * - name
     - dir
     - width
     - clock
     - budget (ps)
     - meaning
   * - ``bpuN_valid``
     - out
     - 1
     - ``clk``
     - 430
     - the records of one hit line are presented
   * - ``bpuN_stream``
     - out
     - 1
     - ``clk``
     - 430
     - stream of the lookup
   * - ``bpuN_tag``
     - out
     - 4
     - ``clk``
     - 430
     - ``lkpN_tag`` of the lookup
   * - ``bpuN_pos``
     - out
     - 2
     - ``clk``
     - 430
     - position of the line in its block
   * - ``bpuN_last``
     - out
     - 1
     - ``clk``
     - 430
     - final line of the block
   * - ``bpuN_rec``
     - out
     - 64
     - ``clk``
     - 430
     - ``evict_br`` of the line as it was evicted

Legacy decoders (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - dir
     - width
     - clock
     - budget (ps)
     - meaning
   * - ``dec_valid``
     - in
     - 1
     - ``clk``
     - 380
     - a row is offered
   * - ``dec_ready``
     - out
     - 1
     - ``clk``
     - 380
     - the row is accepted at this edge
   * - ``dec_stream``
     - in
     - 1
     - ``clk``
     - 380
     - stream of the row
   * - ``dec_last``
     - in
     - 1
     - ``clk``
     - 380
     - final row of a decoded block
   * - ``dec_uop``
     - in
     - 576
     - ``clk``
     - 380
     - six micro-ops
   * - ``dec_uop_valid``
     - in
     - 6
     - ``clk``
     - 380
     - valid micro-ops, a thermometer code with bit 0 set

Rename (north edge)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - dir
     - width
     - clock
     - budget (ps)
     - meaning
   * - ``ren_valid``
     - out
     - 8
     - ``clk``
     - 430
     - valid micro-ops, a thermometer code
   * - ``ren_uop``
     - out
     - 768
     - ``clk``
     - 430
     - eight micro-ops, micro-op i in bits ``96*i +: 96``, micro-op 0 oldest
   * - ``ren_stream``
     - out
     - 8
     - ``clk``
     - 430
     - stream of micro-op i in bit i
   * - ``ren_ready``
     - in
     - 1
     - ``clk``
     - 430
     - rename takes every valid micro-op offered at this edge

Pass-through bus
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - dir
     - width
     - clock
     - budget (ps)
     - meaning
   * - ``icb_in``
     - in
     - 544
     - ``clk``
     - 520
     - instruction-cache fill bus entry, south edge
   * - ``icb_out``
     - out
     - 544
     - ``clk``
     - 520
     - ``icb_in`` delayed by two register stages, north edge

AXI4-Lite slave (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal is on ``aclk`` with a budget of 950 ps against ``aclk``.

.. list-table::
   :header-rows: 1

   * - name
     - dir
     - width
     - meaning
   * - ``s_axi_aresetn``
     - in
     - 1
     - AXI4-Lite reset, synchronous to ``aclk``, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - write byte address, bits 1:0 ignored
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - byte strobes, only bit 0 is used
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - always OKAY (0)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - read byte address, bits 1:0 ignored
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - always OKAY (0)

Formats
-------

Eviction line
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``evict_slot[64*i +: 64]``
     - slot i, i from 0 to 5
   * - ``evict_kind[2*i +: 2]``
     - kind of slot i
   * - ``evict_br[31:0]``
     - branch record 0
   * - ``evict_br[63:32]``
     - branch record 1

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - slot content
   * - 0
     - EMPTY
     - ignored
   * - 1
     - PLAIN
     - operation in bits 31:0, 32-bit immediate in bits 63:32
   * - 2
     - LONG
     - operation in bits 31:0, bits 63:32 ignored, immediate in the next slot
   * - 3
     - IMM
     - 64-bit immediate of the LONG slot before it

A LONG slot is followed directly by its IMM slot in the same line, so a LONG
slot is never slot 5, and every IMM slot follows a LONG slot. Empty slots may
lie anywhere else. Every line holds at least one PLAIN or LONG slot. The
sender must keep these rules, and the micro-ops of a line that breaks them
are not specified.

Micro-op
~~~~~~~~

The same 96-bit format is used on ``dec_uop`` and ``ren_uop``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - from a PLAIN slot s
     - from a LONG slot s and its IMM slot m
   * - 31:0
     - operation
     - ``s[31:0]``
     - ``s[31:0]``
   * - 95:32
     - immediate
     - ``s[63:32]`` sign-extended to 64 bits
     - ``m[63:0]``

A line gives one micro-op for each PLAIN slot and one for each LONG slot, in
slot order. EMPTY and IMM slots give none. A decoder row carries micro-op i
in ``dec_uop[96*i +: 96]``, valid when ``dec_uop_valid[i]`` is set.

Transfer rules
--------------

Lookups
~~~~~~~

Every accepted lookup gets exactly one response on its stream's port, in the
order of acceptance, with ``lkpN_resp_tag`` equal to its ``lkpN_tag``. A
stream presents at most one response per cycle.

A hit delivers the micro-ops of every line of the block to rename and the
records of every line on the branch-record port of the lookup's bank
(``addr[5]``). A block hits from the cycle in which its ``evict_last`` line is
accepted, when it is not discarded (see "Eviction link"), so a lookup
accepted in that cycle or later hits, and one accepted earlier may hit or
miss. The block then stays until a snoop, a configuration change or a core
reset clears it, or a later block replaces it.

A later block replaces a valid block of its set only when the lines of the
set's valid blocks and the new block exceed its enabled ways, or when a
lookup still holds ways that a snoop has just cleared. The victims follow
the replacement rule below, so the replaced block is known where every
lookup and fill of the set is known. A block evicted again while it is stored
keeps one copy.

Replacement
~~~~~~~~~~~

Each set has a 7-bit pseudo-LRU tree, zero after a core reset. Every bit
names the side that holds the next victim, 0 for the lower ways.

.. list-table::
   :header-rows: 1

   * - bit
     - chooses between
   * - 0
     - ways 0 to 3 and ways 4 to 7
   * - 1
     - ways 0 and 1 and ways 2 and 3
   * - 2
     - ways 4 and 5 and ways 6 and 7
   * - 3 + k
     - way 2k and way 2k+1 (k = 0 to 3)

Marking way w most recently used sets the three bits on its path to point
away from it: bit 0 to ``!w[2]``, bit ``1 + w[2]`` to ``!w[1]``, and bit
``3 + w[2:1]`` to ``!w[0]``. A way is marked when a lookup reads one of its
lines from the store (one mark per line, in line order, for hits that do not
come from the fill buffer), and when a commit sets the valid bits of its
lines (the new block's ways in increasing order, after any lookup mark of the
same cycle).

A commit of n lines that does not reuse its own earlier copy picks n ways,
one at a time, line i of the block going to the i-th picked way, from the
candidates: enabled ways that no lookup holds and
that are not yet picked. If a candidate is invalid, or belongs to an earlier
copy of the same block, the lowest such way is picked. Otherwise the tree is
walked from the root, and at each bit the side it names is taken if it holds
a candidate, else the other side. After each pick the working copy of the
tree is marked at the picked way, so the next pick avoids it. The set's tree
itself changes only by the marks above. The picks are made one per cycle in
consecutive cycles, and a pick that finds no candidate is made again in the
next cycle. Each pick sees the holds of the cycle before it, and the working
copy starts from the set's tree as it stood in the cycle before the first
pick.

After a miss on stream N, every lookup of stream N accepted after the missed
one, up to the edge at which ``lkpN_ready`` falls, is answered dropped and
delivers nothing. ``lkpN_ready`` is low from the cycle in which the miss
response is presented until a decoder row of stream N with ``dec_last`` has
been accepted, and rises at the earliest in the second
cycle after that row's handshake. The front end then resends from the first
dropped lookup. A disabled store answers every lookup with a miss.

Eviction link
~~~~~~~~~~~~~

A block is one to three lines, sent in order with ``evict_pos`` 0, 1 and 2,
with ``evict_last`` on its final line and the same ``evict_addr`` and
``evict_cross`` on every line. After the handshake of an ``evict_last`` line,
``evict_ready`` stays low until the block has been written into the store or
discarded and no lookup that matched it in the fill buffer remains.

The lines of a discarded block are accepted as usual. A block is discarded
through its ``evict_last`` line, is never stored and is not counted when:

* ``CTRL.ENABLE`` is 0 when any of its lines is accepted,
* the clear of a change to ``CTRL.ENABLE`` or to its bank's ``WAYDIS``
  register falls at or after the edge that accepts its first line and no
  later than the edge that ends its commit,
* it has more lines than its bank has enabled ways,
* its ``evict_pos`` values are not 0, 1, 2 in order, or a fourth line comes
  without ``evict_last`` (a sender that resumes in the middle of a block
  after a core reset falls under this rule),
* a snoop matches it (see "Conflicts and ordering").

Such a block never hits, apart from the fill-buffer hits that "Conflicts and
ordering" allows during a snoop walk and before a configuration clear.

Snoops
~~~~~~

A snoop names one page. After its handshake ``snp_ready`` stays low until the
walk has ended, and is high again at most 140 cycles after the handshake.
From then on no block whose head lies in the page, or in the page before it
with ``evict_cross`` set (the page before page 0 is page 2^36-1), is valid, unless
it was first offered in or after the first cycle in which ``snp_ready`` is
high again.

Decoder rows
~~~~~~~~~~~~

Decoder rows serve a stream's miss wait. The rows of the missed block carry
the stream in ``dec_stream``, and the last of them carries ``dec_last``. Each
row has at least one valid micro-op, and ``dec_uop_valid`` is a thermometer
code. The rows of a miss reach rename in place of the missed block, in the
order of acceptance. A row sent outside a miss wait joins its stream with no
order guaranteed against that stream's lookups that have not been answered.

Rename
~~~~~~

``ren_valid`` is a thermometer code, and micro-op 0 is the oldest. At an edge
with ``ren_ready`` high, rename takes every valid micro-op offered. While
``ren_ready`` is low a non-empty offer stays unchanged, and an empty one may
become valid. Within a stream, micro-ops arrive in stream order. The blocks
of hit lookups and the decoder rows of missed lookups come in the order of the
lookups, the lines of a block by position, and the micro-ops of a line in
slot order. The interleaving of the two streams is not specified.

Branch records
~~~~~~~~~~~~~~

A hit of n lines presents n records on ``bpuN``, in consecutive cycles with
``bpuN_pos`` 0 to n-1 and ``bpuN_last`` on the last. Misses and dropped
lookups present none. The order between ``bpu0`` and ``bpu1`` is free.

AXI4-Lite
~~~~~~~~~

The slave takes one read and one write at a time. The write address and
write data are accepted independently, in any order, and the write is
performed when both have been accepted. While ``s_axi_bvalid`` is high,
``s_axi_awready`` and ``s_axi_wready`` are low, and while ``s_axi_rvalid`` is
high, ``s_axi_arready`` is low. Every response is OKAY. A new
configuration value takes effect at the edge at which ``s_axi_bvalid`` rises,
and the clear that a change makes at the second core edge after that one.
A read of an address outside the map returns 0, and a write to it or to a
read-only register is ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - read/write
     - 0x00000001
     - bit 0 ``ENABLE`` (1 enables the store), bits 31:1 read 0
   * - 0x004
     - ``WAYDIS0``
     - read/write
     - 0x00000000
     - bit w of 7:0 set disables way w of bank 0, bits 31:8 read 0
   * - 0x008
     - ``WAYDIS1``
     - read/write
     - 0x00000000
     - as ``WAYDIS0``, for bank 1
   * - 0x00C
     - ``STATUS``
     - read only in A0; in B0 read, write 1 to clear
     - 0x00000000 (core reset)
     - reads 0 in A0. In B0, bit 0 ``SNOOP_IN_USE``, bits 31:1 read 0
   * - 0x010
     - ``HIT0``
     - read only
     - 0 (core reset)
     - hit responses of stream 0
   * - 0x014
     - ``MISS0``
     - read only
     - 0 (core reset)
     - miss responses of stream 0
   * - 0x018
     - ``HIT1``
     - read only
     - 0 (core reset)
     - hit responses of stream 1
   * - 0x01C
     - ``MISS1``
     - read only
     - 0 (core reset)
     - miss responses of stream 1
   * - 0x020
     - ``FILL``
     - read only
     - 0 (core reset)
     - blocks written into the store

``CTRL``, ``WAYDIS0`` and ``WAYDIS1`` are reset by ``s_axi_aresetn``, and a
write changes them only when ``s_axi_wstrb[0]`` is set. The counters are 32
bits wide, wrap, and are reset by ``rst_n`` only. Dropped lookups are not
counted. A block is counted when its valid bits are set, which is not
visible at the ports, so ``FILL`` is checked while the eviction link is idle
with ``evict_ready`` high.

In B0, ``SNOOP_IN_USE`` is set when a snoop walk clears a line of a block that
a hit lookup still holds, which is a block in the T hold or D register of its
pipe (a hit from the fill buffer holds no stored line). These registers are
described in *Ridgefield-UOC2 specification*, section "Pipeline". Such a lookup
still delivers the old micro-ops. The bit is set at the end of the second
core cycle after the one in which the walk compares the row of that set, and
it stays set until it is cleared. While no lookup or fill takes the tag
ports, the row of set s is compared in cycle s + 2 after the snoop
handshake, and the bit is set at the end of cycle s + 4. A write with bit 0
of the data and ``s_axi_wstrb[0]`` both set clears it in one core cycle,
the cycle that follows the ``aclk`` edge completing both write handshakes.
A set in that core cycle wins over the clear, and a set in the next core
cycle sets the bit again. Any other write leaves it unchanged. ``rst_n``
clears it with the counters, and ``s_axi_aresetn`` leaves it unchanged.

Timing at the ports
-------------------

For a lookup accepted in cycle 0 into an empty lookup register, whose bank is
free and whose rows are granted at once, with the queue empty and
``ren_ready`` high:

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - response on ``lkpN_resp_*``
     - 3
   * - branch record of line p on ``bpuN``
     - 5 + p
   * - first micro-op on ``ren_valid``
     - 7

Every cycle that the lookup waits at A delays all three events by one cycle.
A lookup waits at A for a bank conflict, a full pipe, a forced fill or a
forced snoop read, and while the lookup of its stream that passed A seven
lookups before it (misses and dropped lookups included) still holds its
sequence number, a hit until its queue rows are granted and a miss or dropped
lookup until its response is presented, and for one cycle after that.
A wait for queue rows delays the records and micro-ops but not the response.
``icb_out`` in cycle k + 2 equals ``icb_in`` in cycle k. AXI4-Lite latencies
are not fixed.

Conflicts and ordering
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two lookups want one bank in one cycle.
     - A0 issues stream 0. Stream 1 waits in its lookup register as long as
       stream 0 keeps presenting lookups to that bank. B0 issues the stream
       named by a priority bit, which is 0 (stream 0) after the core reset
       and toggles after every such cycle in which the bank takes the
       lookup. A cycle in which the bank takes neither, because its pipe is
       full or a forced fill or snoop read holds it, leaves the bit
       unchanged, and so does a cycle in which the heads want different
       banks or only one stream holds a head. In B0 the conflicts that the
       bank takes therefore alternate between the streams, and a waiting
       lookup lets at most one lookup of the other stream reach its bank
       ahead of it. Responses and micro-ops are unchanged apart from the
       delay.
   * - The queue is full and a block of several lines waits for rows while the
       other stream's single-line hits arrive.
     - The waiting block is served first. While it waits, neither the other
       pipe nor the decoders reserve rows, so no block waits indefinitely.
   * - Rename stalls while both streams hit.
     - The pipes fill and the lookup ports close. No micro-op is lost or
       overwritten, and delivery resumes in order.
   * - A lookup and a fill on one set.
     - The lookup is served first. The fill waits and forces the bank after
       16 refused cycles. A lookup of a victim block either misses or
       delivers that block whole. Once ``evict_ready`` has risen again, a
       victim block misses.
   * - A lookup matches the fill buffer while the block commits.
     - The lookup hits and delivers the buffered block. The buffer keeps the
       block, and ``evict_ready`` stays low, until the lookup has passed R.
   * - A victim way is held by a lookup.
     - The way is not chosen by a pick made after the cycle in which the
       block entered the T hold or D register. The lookup delivers its block
       unchanged. A
       commit with too few free ways waits until the holds end.
   * - A block already stored is evicted again while a lookup still has to
       read its lines.
     - The fill reuses the block's ways. After clearing their valid bits it
       writes nothing until no lookup in T or D holds any chosen way. The
       held lookup delivers the old copy whole. Later lookups hit the
       buffer, then the new copy.
   * - A snoop during lookups of the page.
     - A lookup answered before the snoop handshake is unaffected. A lookup
       accepted after ``snp_ready`` rises again misses. A lookup in between
       may hit or miss, and a hit delivers the whole old block.
   * - A snoop against a block in the fill buffer, a commit in progress or a
       line offered on the eviction port.
     - The block is discarded through its ``evict_last`` line and never
       stored if its page matches and any of its lines is in the buffer or
       offered (``evict_valid`` high) before ``snp_ready`` rises again, even
       when the line is accepted after the walk. A lookup that matched it in
       the buffer before still delivers it. A lookup accepted before
       ``snp_ready`` rises again may still hit such a block in the buffer,
       and one accepted later misses it.
   * - A second snoop during a walk.
     - It waits at the port and its walk follows the first.
   * - In B0, a write that clears ``STATUS`` in the core cycle in which a
       snoop clear of a held line sets the bit, two core cycles after the
       walk compares the line's row.
     - The set wins and ``SNOOP_IN_USE`` stays 1. A set in the core cycle
       before the clear is lost, and one in the core cycle after it sets the
       bit again.
   * - An AXI write of ``CTRL`` or a ``WAYDIS`` register during traffic.
     - The new value takes effect at the edge at which ``s_axi_bvalid``
       rises. At the second core edge after it the change clears the banks
       concerned (both for ``CTRL``) and discards every block of those banks
       that is being received, buffered or committed, a first line accepted
       at that edge included. Until then a lookup compared with the fill
       buffer at A, or with the stored rows at T, may still hit a block that
       the clear removes. Lookups accepted at that edge or later see the new
       configuration and miss until blocks are evicted again. Lookups
       already answered hit still deliver.
   * - A counter event and an AXI read of that counter in one cycle.
     - The read returns the count of events from core cycles that ended
       before the ``aclk`` edge that loads the read data. An event in the
       cycle ending at that edge appears in the next read. A hit or miss
       event lies in the cycle in which its response is presented, so the
       read counts exactly the responses presented at least two core cycles
       before the first cycle of ``s_axi_rvalid``.
   * - An AXI read and write of one register at the same time.
     - The order is free. The read returns the old or the new value.
   * - A miss on stream N and a ``dec_last`` row of stream N at about the
       same time.
     - A ``dec_last`` row accepted in the cycle before the miss response is
       presented, or later, ends the wait. One accepted earlier does not.
   * - Core reset alone during traffic.
     - Let E be the first edge that samples ``rst_n`` low. All work in flight
       is discarded, including transfers accepted at E, which get no
       response although they were accepted. No response, record
       or micro-op follows for it. ``lkpN_ready``, ``evict_ready``,
       ``snp_ready`` and ``dec_ready`` are low from E and stay low for at
       least the two cycles that follow the first edge that samples
       ``rst_n`` high. ``lkpN_resp_valid``,
       ``bpuN_valid`` and ``ren_valid`` are low from E. The store, queue,
       fill buffer, snoop walk and counters are cleared, and in B0 also
       ``STATUS``, which stays 0 until the reset ends. The other AXI
       registers keep their values. The AXI readies are loaded low at every
       ``aclk`` edge that samples ``rst_n`` low and stay low until the reset
       ends, so only a request at the first ``aclk`` edge after ``rst_n``
       falls can be accepted (next row). ``icb_out`` is unaffected.
   * - An AXI request accepted at or before the first ``aclk`` edge after
       ``rst_n`` falls.
     - It completes, a read with the value from before the reset.
   * - AXI reset alone during traffic.
     - From the first ``aclk`` edge that samples ``s_axi_aresetn`` low, the
       AXI readies, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low and
       requests accepted at that edge or outstanding get no response. The
       registers return to their defaults (enable 1, masks 0), and the valid
       bits of every bank whose configuration changed are cleared at the
       second core edge after that ``aclk`` edge, as for a write. The core
       ports keep running, the counters keep counting, and in B0 ``STATUS``
       keeps its value.
   * - Both resets together.
     - Each has its own effect. The AXI readies stay low until both have
       ended.
   * - The first access after each reset ends.
     - It is accepted normally, at the first edge with its ready high.
