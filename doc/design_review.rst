Ridgefield-UOC2 design review
=============================

The plan was reviewed against the requirements before any design work, and a
second review of the plan followed while the design was written. Every
finding was shown with a failing case and has been answered in the
specification. Severity is high when the block would fail its requirements
or could not be built as specified, low for a fault of wording, margin or a
minor function, and none when no fault remains.

The last column names the testbench run or flow run that covers each finding
and its result. The testbench runs are those of ``design.json`` (``+test=NAME``);
each passed in sign-off's bench check at the commit that set the queue to five
rows. The B0 rows name runs of the B0 testbench on the patched RTL copy, which
sign-off's bench check also ran, and the B-step's layouts on route run F1
(trial 15 of release 1.0, trial 28 of the priority bit) with their sign-off
runs, equivalence proofs and the XOR of their GDS against A0's.

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Rows were taken at D while the lookup ports looked only at free rows.
       With rename stalled and both streams hitting every cycle, lines reached
       D without a row and overwrote rows not yet read.
     - high
     - A block reserves all its rows at D and its pipe waits there. The T
       result stays registered and no tag read is issued behind it.
     - test=stall, passed
   * - R2
     - Stream 0 looks up A, B and C. A misses, B and C hit, and B and C
       reached rename ahead of A's decoded rows, and twice when the front end
       sent them again.
     - high
     - Younger accepted lookups of the stream are answered dropped, and the
       stream's port stays closed until the decoder row with ``dec_last``.
     - test=miss, passed
   * - R3
     - A block that hit waits at D with the queue full. A forced fill into
       the same set chooses its second way as a victim, and the block
       delivers the new line as its own.
     - high
     - Victims exclude the ways held in the bank's T hold and D registers. A
       forced fill holds new lookups at L and lets T and D drain.
     - test=evict (fill into the set of a block held at D), passed
   * - R4
     - A lookup matched block F in the fill buffer. F committed and the buffer
       took block G before the lookup reached R, so the bypass returned G's
       slots. An incomplete block could also be matched.
     - high
     - Only complete blocks match. The buffer keeps a matched block, with
       ``evict_ready`` low, until every lookup that matched it has passed R.
     - test=fillbuf, passed
   * - R5
     - Making a pipe wait for an older block of its stream in the other pipe
       gave 1.5 lines per cycle for two-line blocks on one stream and
       one-line blocks on the other, all in different banks.
     - high
     - Rows are reserved in each stream's order and read in row order, so the
       pipes never wait for each other. Branch records leave per pipe with
       stream and tag.
     - test=mixed (order, and the mixed burst at 2.0 lines per cycle
       against its bound of 2.0), passed
   * - R6
     - A block evicted twice was stored twice in one set. Both heads matched
       and the combined hit way pointed at other blocks' lines.
     - high
     - The fill compares its tag with the valid heads of the row it reads and
       reuses the matching block's ways.
     - test=evict (duplicate fills), passed
   * - R7
     - The throughput and latency targets could not pass as first written.
       Full lines cannot sustain two lines per cycle into an eight-wide
       rename, and a conflict or a third line took more than eight cycles.
     - high
     - The figures are defined as a burst phase, a sustained phase and the
       first micro-op with and without one conflict cycle. The unpack shares
       the W stage, so a lookup takes seven cycles.
     - test=workload, passed (figures in the README)
   * - R8
     - The row turnaround was given as eight cycles, but rows are held only
       from D to Q.
     - low
     - Corrected to four cycles, with 12 rows sustaining eight micro-ops per
       cycle for lines of four or more.
     - test=workload and test=mixed, passed
   * - R9
     - A one-line block whose next pointer was left at 0 chained into another
       block's line in way 0.
     - low
     - The tag entry has a last-line flag.
     - test=evict (one-line block beside a body line in way 0), passed
   * - R10
     - ``dec_ready`` did not allow for the write switch's two ports being
       taken when both pipes write.
     - low
     - A decoder row waits in its input register for reserved rows and a
       free port.
     - test=miss, passed
   * - R11
     - Fill counters per stream cannot be kept, because evictions carry no
       stream.
     - low
     - One fill counter.
     - test=regs (exact counts), passed
   * - R12
     - Stream 1 was said to wait one cycle on a conflict, which is false when
       stream 0 conflicts in every cycle.
     - low
     - Stream 1 waits as long as stream 0 keeps the bank in A0. B0
       alternates.
     - test=mixed (conflicts every cycle, A0), passed
   * - R12 (B0)
     - Stream 1 waited as long as stream 0 kept the bank, and a priority that
       also toggled in stalled cycles let a stall pattern in step with the
       conflicts give every accepted conflict to one stream.
     - low
     - A priority bit names the winner of each conflict and toggles on every
       conflict that the bank takes. A conflict that the bank does not take
       decides nothing (finding P1). The B0 testbench checks the stream
       served in every conflict of every run, and bounds the response time
       of each lookup in the conflict phases.
     - B0 test=mixed (conflicts in every cycle and every other cycle, with
       and without rename stalls), passed; the same runs fail on A0

   * - R13
     - A lookup held before its result was registered was compared with the
       row of a later snoop or fill read of another set and gave a false
       hit.
     - high
     - The T result is always registered, and a held pipe issues no tag
       read.
     - test=snoop, passed
   * - R14
     - A snoop dropped a buffered block, or its commit ended, and the freed
       buffer took a new block while a lookup that matched the old one was
       still before R.
     - high
     - The buffer is freed only when no matching lookup remains in A/T,
       T hold, D or R.
     - test=fillbuf, passed
   * - R15
     - A block of page P, evicted before the code write, arrived during the
       walk after the walk had passed its set, was stored and stayed valid.
     - high
     - During the walk the snoop page is compared with the buffered and
       committing blocks. A match cancels the valid-bit set and discards the
       rest of the block.
     - test=snoop, passed
   * - R16
     - A mask of ``0xFF`` hung the eviction link, a disabled way was still
       read through a next pointer, and a stale block came back when its way
       was enabled again.
     - high
     - Blocks that cannot fit are discarded. A change of the enable or a
       bank's mask, by a write or an AXI4-Lite reset, clears the bank's valid
       bits. Snoops ignore the masks.
     - test=waydis, passed
   * - R17
     - With registered ready outputs the AXI4-Lite port can accept a request
       at the first ``aclk`` edge after ``rst_n`` falls.
     - low
     - The specification states that the request completes with the value
       from before the reset.
     - test=reset, passed
   * - R18
     - The B0 clear of the sticky status bit, from AXI4-Lite write data into
       a spare flip-flop on ``clk``, had about -28 ps of slack.
     - low
     - A0 registers the AXI4-Lite inputs on ``aclk``, and spare groups are
       placed near the AXI4-Lite registers.
     - B0 sign-off runs on trials 15 and 28, ``slack`` passed (the clear
       path is not among the failing ends of any trial); XOR against F1 only
       on M2 to M7 and V1 to V6 (``make xor``), passed
   * - R18 (B0)
     - The clear, taken from the registered AXI4-Lite write in one core
       cycle, could meet a snoop's set in the same cycle.
     - low
     - The set wins, and the clear acts only in the first core cycle of the
       ``aclk`` cycle in which the write takes effect.
     - B0 test=regs (clears before, on and after the set, each checked
       against the set and clear cycles found at the ports), passed; fails
       on A0 and on a copy in which the clear wins
   * - R19
     - Tag macros over branch macros in each half, plus a 20 um spine, needed
       197.6 um of a 188.6 um core.
     - high
     - The tag and branch macros stand in two western columns of 177.6 um,
       and the spine starts east of them.
     - floorplan check (``make check-floorplan``), passed on the placed design
   * - R20
     - The clock periods of 0.952 and 1.904 ns in the sign-off limits were tighter than
       1.05 GHz and 525 MHz.
     - low
     - 0.95238 and 1.90476 ns.
     - sign-off early check (``make early``), passed on the placed design
   * - R21
     - The cell-area estimate is low, and the eastern 50 um would be about
       70% full.
     - low
     - The area, the outline and the eastern region's width are recomputed
       from the first synthesis.
     - first synthesis and placement records in ``runs/``
   * - R22
     - The size ceiling of 160,000 cells in the sign-off limits is twice the planned
       80,000 and above the 110,000 cells that one-level sign-off handles on
       this machine.
     - none
     - No change. It is the size check's ceiling, set at twice the estimate
       because synthesis settings alone move the count by half. The planned
       size stays 80,000 placed cells, reported by the project's own figure.
     - first synthesis and placement records in ``runs/``

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The queue is full and stream 0 has a three-line hit at D that needs
       three rows, while stream 1's single-line hits take each row as it is
       freed. The three-line block waits for ever.
     - high
     - Reservation is oldest first. While an eligible block waits for rows,
       neither the other pipe nor the decoders may reserve.
     - test=stall (three-line blocks against single-line hits), passed
   * - D2
     - A block already in the store is evicted again. The fill reuses its
       ways and overwrites lines that a lookup stalled in D still has to
       read.
     - high
     - After clearing the valid bits, the fill delays its first write until
       no lookup in T hold or D holds any chosen way, reused ways included.
     - test=evict (refill while a lookup waits at D), passed
   * - D3
     - With the buffer full, an evicted line of page P is offered during a
       snoop walk of P, the walk ends, and the line is then accepted and
       stored.
     - high
     - During a walk the offered line is compared too. A match discards its
       block through ``evict_last`` when it is accepted, even after the walk.
     - test=snoop (offered line outlasts the walk), passed
   * - D4
     - The enable or a mask changes in the middle of an evicted block, which
       is then stored with missing lines, or a commit sets valid bits in a
       way just disabled.
     - high
     - A change of the enable or a bank's mask cancels the pending valid-bit
       sets of the bank and discards its partly received blocks through
       ``evict_last``, including a block whose earlier lines were dropped
       while the store was disabled.
     - test=waydis (enable and mask changes mid-block and mid-commit), passed
   * - D5
     - The mapping from 64-bit slots to 96-bit micro-ops was undefined, so
       the rename output could not be checked.
     - high
     - The micro-op format is fixed. The operation is in bits 31:0 and the
       immediate in bits 95:32. A plain slot's 32-bit immediate is
       sign-extended, and a long-immediate slot takes the 64-bit immediate
       of the next slot. The
       decoder and rename ports use the same format.
     - test=miss (decoder, fill-buffer and store paths give one format), passed

Review of the B0 priority bit
-----------------------------

Release 1.0's B0 gave a conflict to stream 1 only while a head of stream 1
that had lost one was still waiting. The change to a priority bit that
toggles on every conflict that the bank takes (*Ridgefield-UOC2
specification*, section "B-step") was reviewed against the requirements and
the changed sections alone. Findings P1 to P5 are that review's; P0 is the
fault that led to the change.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P0
     - A conflict in bank 0 goes to stream 0 and stream 1's head waits. In
       the next cycle stream 0's next head wants bank 1, so stream 1's head
       issues alone. The next conflict also goes to stream 0, so two
       successive conflicts go to one stream, against the requirement that
       B0 alternate on successive conflicts.
     - high
     - The priority bit ``turn`` replaces ``wait1``. Issuing alone leaves
       it, so the next conflict goes to stream 1.
     - B0 test=mixed (stream 0 alternating between the banks while stream 1
       stays on bank 0), passed; release 1.0's RTL patch fails 11 of the 12
       B0 runs on that case and A0's RTL fails all 12, and the same rule as
       a fault patch fails in ``make b0-bench-bad``
   * - P1
     - A cycle in which the bank is held by a full pipe was counted as a
       conflict, so the next conflict going to the same stream broke the
       text's own "successive conflicts alternate".
     - low
     - Only conflicts that the bank takes are counted, and those alternate.
       A held cycle leaves ``turn`` as it is.
     - B0 test=mixed (held runs of 32 and 33 cycles under rename stops, 64
       one-cycle runs under a snoop walk's forced reads, forced fills),
       passed; a fault patch that toggles on held cycles fails in
       ``make b0-bench-bad``
   * - P2
     - The spare flip-flops have no reset pin, and the text gave no reset for
       ``turn1_held``. A clear that only an asynchronous reset could give
       would leave ``turn`` at 1 after a reset, and the first conflict would
       go to stream 1.
     - high
     - Both registers are cleared synchronously through a gate on D, as
       every register of the lookup input is, and the patched RTL codes the
       same clear. The assertion on ``turn1_held`` is disabled during the
       core reset.
     - B0 test=reset (a core reset in mid-traffic that finds the bit at 1,
       then lookups in the first cycle that the ports open), passed; a fault
       patch without the clear fails in ``make b0-bench-bad``; the
       equivalence proof of B0
   * - P3
     - A spare flip-flop on a gated clock leaf, or a ``head_go[1]`` whose D
       net carries only the load value of a clock-gated register, would make
       ``turn1_held`` miss its next value, and stream 1 would wait as in A0.
     - low
     - Every spare flip-flop hangs on an ungated leaf of the core clock
       tree, and the ``head_go`` registers have no clock gate, so the D net
       of ``head_go[1]`` is its next value in every cycle.
     - the equivalence proof of B0's routed netlist, which treats a clock
       gate as an enable
   * - P4
     - "A waiting head lets at most one lookup of the other stream pass it"
       was false for lookups of the other stream to the other bank, and the
       rule was stated in two documents in different words.
     - low
     - The bound names lookups that reach the waiting head's bank. The
       outcome is given once in *Ridgefield-UOC2 interface*, section
       "Conflicts and ordering", and the specification describes the
       registers that build it.
     - B0 test=mixed (response bounds from the longest wait at A), passed
   * - P5
     - The claim that the yield has room for one gate gave no slack, cell or
       wire to check it by.
     - low
     - The specification gives route run F1's slack on the tag-address path
       and the two gates that B0 adds there.
     - B0 trial 28: +16.8 ps of setup slack at ``at_fb`` of pipe 1 in its
       sign-off run, passed

Review of the sequence-number wait and the reset mends
-------------------------------------------------------

The wait at A while a stream's next sequence number is outstanding, the
valids cleared at every edge that samples ``rst_n`` low and the AXI readies
that read ``rst_n`` were reviewed against the requirements, the
specification and the interface alone. The report on the wait ended before
its list of cases worked without a fault, so its coverage of deadlock, the
throughput figures and B0's conflict terms is not known. Every finding
below was a fault of the documents. The RTL already behaved as the fixed
text states.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - With the queue full, stream 1's hit H waits for rows, its next lookup
       misses and the decoder row of the miss is accepted and waits. The
       front end resends, and the resent lookup hits. The text made a
       decoder row eligible only when its stream has no number outstanding,
       so the resent hit would be reserved ahead of the decoder row.
     - low
     - The specification states that numbers issued while a decoder row
       waits in its input register are reserved after the row.
     - test=miss, round of a decoder row between older and younger hits,
       passed in route run M3's sign-off bench
   * - W2
     - The specification cleared the counters with the internal reset in one
       place and two core cycles after it in another, and left the read
       latency open, so a read accepted at the first ``aclk`` edge after
       ``rst_n`` falls could return 0 when that edge is not E.
     - low
     - The counters clear two core cycles after the internal reset rises,
       stated once, and such a read loads its data at the next ``aclk``
       edge, before the clear.
     - test=reset, AXI read at the first ``aclk`` edge after ``rst_n``
       falls (R17), passed
   * - W3
     - "The AXI readies are low while either reset is asserted" contradicted
       the next row, under which a request at the first ``aclk`` edge after
       ``rst_n`` falls is accepted.
     - low
     - The row gives the edges: loaded low at every ``aclk`` edge that
       samples ``rst_n`` low, so only that request can be accepted.
     - test=reset, case file ``reset_edge.txt`` (AXI readies at every
       ``aclk`` edge of a core reset), passed
   * - W4
     - Transfers accepted at E are discarded, while the lookup section
       promised every accepted lookup exactly one response.
     - low
     - The core reset row says that such transfers get no response although
       they were accepted.
     - test=reset, passed

Checks after the RTL freeze
---------------------------

These checks were added to the testbench and the models on the frozen A0
RTL. The bench runs were made in Verilator through ``tb/run_bench.sh``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - how it is made
     - covered by
   * - No three-entry array is read at index 3: the D-stage way and kind
       arrays (``d_line``), the fill-buffer lines and branch records at R
       (``r_pos``) and the buffered lines, records and ways of a commit
       (``data_index``).
     - Checkers bound into ``uoc2_pipe`` and ``uoc2_fill``
       (``tb/uoc2_bounds.sv``), compiled with every run of ``make test`` and
       of the simulator script. Each fails once on its own fault patch
       (``make bounds-bad``).
     - all twelve runs, passed; the three fault patches were caught
   * - Every valid head has every line of its chain valid, in both banks
       and every cycle outside reset (the property behind mutants 5 and
       108).
     - A checker bound into ``uoc2`` keeps a copy of the head, last and next
       fields of every tag row, written on the tag port's writes, and checks
       the valid bits of each cycle against it. It fails once on a fill that
       leaves out the second line's way and once on one that leaves out the
       third (``make bounds-bad``).
     - all twelve runs of ``make test`` and of the B0 testbench, passed;
       both fault patches were caught by this checker first
   * - The same property at the tag compare: in every cycle with a lookup
       at T, each valid head in the row that the compare reads has every
       line of its chain valid in the valid bits that the compare reads.
     - A checker bound into ``uoc2_pipe``, for both pipes, on the compare's
       own inputs (the row read at A and the valid bits of T). It fails once
       on a fault patch that gives the compare the valid bits of the
       previous lookup's set (``make bounds-bad``).
     - all twelve runs of ``make test`` and of the B0 testbench, passed;
       the fault patch was caught by this checker first in test=miss (in
       test=mixed, test=fillbuf and test=evict the scoreboard sees the
       missed hit first)
   * - Every cycle with ``bpu_valid`` high follows one with ``r_valid`` high
       and the core reset low, and ``bpu_tag`` holds that cycle's ``r_ltag``
       (the property behind mutant 111).
     - A checker bound into ``uoc2_pipe``, for both pipes. It fails once on a
       fault patch that delays ``bpu_valid`` by one cycle (``make
       bounds-bad``).
     - all twelve runs of ``make test`` and of the B0 testbench, passed; the
       fault patch was caught at cycle 690 of test=workload
   * - A stream's second block in pipe 0 is granted in the cycle of its
       older block in pipe 1 (mutant 22 of the mutants check,
       ``pipe_follows[0]`` stuck at 0 in ``follow0``).
     - Stream 0 looks up a two-line and a one-line block in bank 1, then a
       one-line block in bank 0, whose first micro-op must reach rename 7
       cycles after its lookup. The mutant gives 8.
     - test=mixed, passed; the mutants check now catches it in that run
       (27 of 30 caught, 17 of 20 in control logic)
   * - Validity of a chain's third line (mutant 108, the ``valid2`` term of
       ``uoc2_tag_compare`` stuck at 1).
     - No port sequence reaches it, by the proof below. The mutant stays a
       survivor.
     - the chain and compare checkers below, in every run of ``make test``
   * - A block with one line per enabled way is stored (mutant 27,
       ``!mask[w]`` stuck at 0 in the enabled-way count of ``bank_drop``,
       bank 0, way 7).
     - For each bank, three masks enable ways 5 to 7, 2 to 4 and 0 to 2. A
       three-line block is filled under each mask and must hit on both
       streams. The mutant counts two ways and drops the last line.
     - test=waydis, passed; the mutant fails at phase 39 with block 51
       missed
   * - A decoder row waits behind an older hit of its stream that still
       waits for rows (mutant 109, ``sb_issue_seq[s] == SEQ_W'(q)`` stuck at
       1 in ``after_dec``, stream 1, number 3).
     - After a core reset, stream 1 looks up 0 to 7 blocks, so that the
       waiting hit takes each number in turn. Stream 0 fills the queue under
       a rename stall, then stream 1 looks up the waiting hit, a miss and a
       hit that is dropped and resent during the decoder row's wait. The
       mutant marks the waiting hit as younger than the row at the resend,
       so the row reaches rename first.
     - test=miss, passed; the mutant fails at phase 33 with the row's
       micro-op in place of the hit's
   * - Validity of a chain's second line (mutant 5, ``valid[5]`` stuck at 1
       in the ``valid1`` term of bank 1, head in way 0).
     - No port sequence reaches it, by the proof for the third line below.
       The mutant stays a survivor.
     - the chain and compare checkers below, in every run of ``make test``
   * - The oldest outstanding number six places behind the next number to
       issue (mutant 28, bit 1 of the ``ring_up`` index stuck at 1 for place
       7, stream 0, cycles without a discard).
     - Each stream in turn looks up eight hits, a miss and two more hits
       under a rename stall, with the round played at every sequence number
       (the round of a decoder row between older and younger hits, at the
       end of test=miss). The mutant writes place 7's bit, a 0, over the
       place of ``issue_next | 2``, so that an oldest number six behind the
       next is no longer marked oldest, no request is eligible, and the
       phase never ends.
     - test=miss, passed; the mutant fails at phase 52 with a phase time-out
   * - Tag of the branch-record output while no record is presented
       (mutant 111, ``r_valid`` stuck at 1 as the load condition of
       ``bpu_tag``, bank 1).
     - The mutant changes ``bpu1_tag`` only in cycles with ``bpu1_valid``
       low, by the argument below, so no port sequence sees it. The mutant
       stays a survivor. An earlier argument was wrong (see below).
     - the record checker below, in every run of ``make test``
   * - The fill clears only chains of valid heads, as the RTL does.
     - The protocol models were changed to that rule (*Ridgefield-UOC2
       protocol models*, section "Results").
     - ``make model``, no error found

The checkers are kept out of the bench files of ``design.json``. Sign-off
counts a ``bind`` as reaching inside the design, and its gate-level runs use
the same files on netlists that have no ``uoc2_pipe`` or ``uoc2_fill``.

Third line of a chain
~~~~~~~~~~~~~~~~~~~~~

The mutant changes a hit only for a valid head whose chain has three lines,
with the second line valid and the third invalid. No such state is
reachable, because every valid head has every line of its chain valid:

#. Reset, a change of the enable and a change of a bank's mask clear every
   valid bit of the bank.
#. A fill sets the valid bits of all its chosen ways in one cycle, or
   cancels the whole set. It writes the chain of the new block into the tag
   row before the set.
#. The fill's tag row write changes only the entries of its chosen ways. At
   its tag read the fill cleared the chosen ways and every chain of a valid
   head that holds one of them. No chain of a valid head passes through a
   chosen way afterwards, since only this fill writes the row and no other
   valid bit is set until its own set.
#. A snoop clears the whole chain of each valid head of its page, taking the
   valid bits of its clear cycle. A block being set in that cycle was
   invalid when the mask was formed, and no valid head's chain runs through
   its ways, so the clear takes none of its lines.

Each step keeps the property, so the third line's validity term is 1
whenever the head it follows is valid, and the compare cannot differ from
the mutant's.

The same property covers the second line (mutant 5). Its validity term
changes ``hit`` only for a valid head in way 0 whose second line is way 5
and invalid, and ``lines``, ``ways`` and ``kinds`` do not depend on it. The
row at T was read at A and the valid bits are those of T. No tag write falls
between the two, because a tag write is granted only in a cycle without a
lookup at A, and the valid bits of its ways are set in the cycle after the
write. A lookup that read the row before the write therefore still sees the
new block's ways invalid, and every valid head in the old row has an intact
chain. Reading the rows and valid bits of both banks at T in all twelve runs
found no valid head with an invalid second line.

The chain checker asserts the property itself in every cycle of every run
of ``make test`` and of the B0 testbench. It fired in none of them. It keeps
its own copy of the chain fields, so it checks the stored state. The step
from there to the compare at T (the row read at A, the valid bits of T and
no tag write between the two, which the grant logic ensures) is asserted by
a second checker on the compare's own inputs, in every cycle with a lookup
at T; it fired in none of the runs either. Both checkers test the property
only on the states that the runs reach, so the proof above is what makes 5
and 108 survivors, and the checkers are what would show the proof wrong.

Oldest number at the youngest place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An earlier version of this review argued that no port sequence reaches
mutant 28. The argument took the mutant to move only the bit found at place
7 of the ring. The redirected write also puts place 7's value on the place
of ``issue_next | 2``, and that value is 0 unless place 7 holds the oldest
number, so in a cycle without a discard the mutant clears the oldest mark
of stream 0 whenever its oldest outstanding number is ``issue_next + 2``
with bit 1 of ``issue_next`` clear: six numbers behind the next to issue. B0's release run caught the
mutant in the B0 bench's round of a decoder row between older and younger
hits, which keeps eight hits of one stream waiting, and the same round, now
at the end of the A0 bench's test=miss, catches it on A0.

Tag of the branch-record output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant loads ``bpu_tag`` from ``r_ltag`` in every cycle instead of only
when ``r_valid`` is high. ``bpu_valid`` is cleared by the core reset and
otherwise loads ``r_valid``, so every cycle with ``bpu_valid`` high follows
one with ``r_valid`` high and the reset low. In that cycle both the RTL and
the mutant load ``bpu_tag`` from ``r_ltag``, so the two agree whenever a
record is presented, and the mutant changes ``bpu1_tag`` only while
``bpu1_valid`` is low. Records are taken only while they are valid
(*Ridgefield-UOC2 interface*, section "Conventions"), so no port sequence
sees the change.

An earlier version of this argument held that from the first record on,
every cycle has ``r_valid`` high or ``r_ltag`` equal to ``bpu_tag``, and that
a core reset keeps this because it clears neither register. That is false. A
block in D can be granted in the first cycle of a core reset, so ``r_ltag``
loads while the reset clears ``r_valid``, and ``bpu_tag`` keeps the last
record's tag until the next record. A checker of that property failed in
test=reset (bank 1, granted at cycle 304, the first cycle of the core reset,
failed at cycle 305) and in random_1 (cycle 1698, bank 1). The checker now
asserts the property above, which the mutant also keeps.
