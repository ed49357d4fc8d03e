Bench tests for the sequence-number wait and the core reset edges
=================================================================

Three faults of release 1.2 were mended in the RTL of both revisions. A
stream's blocks could reach rename out of order, or never, once its
lookups spanned eight sequence numbers while hits waited for queue rows.
The lookup response, branch record and rename valids were still high in
the cycle driven from E, the first edge that samples ``rst_n`` low. The AXI
readies were high at the second ``aclk`` edge after ``rst_n`` fell. None of
these was seen by the bench, because no case kept a stream issuing behind
waiting hits for long enough, the valids were checked only from the third
edge of a reset, and the AXI readies in a core reset were checked only when
a request was offered.

Tests
-----

The new cases play inside two of the twelve sign-off runs. After its own
case, the ``stall`` run applies both resets again and plays
``stall_order.txt``, and the ``reset`` run plays ``reset_edge.txt`` in the
same way. Both files are written by the case generator, and the twelve
existing case files are unchanged by it, for A0 and for B0.

.. list-table::
   :header-rows: 1

   * - fault
     - case and run
     - check
   * - stream order at eight sequence numbers
     - ``stall_order.txt`` in ``stall``: rename stopped for 60 cycles while
       the other stream's hits fill the rename register and the five queue
       rows, then five patterns of hits and misses in both banks, on both
       streams, each started from all eight sequence numbers after a core
       reset (80 rounds)
     - micro-ops at rename in the order of the lookups, and the first hit
       of each round at rename within 124 cycles of its lookup
   * - valids at E
     - ``reset_edge.txt`` in ``reset``: both streams hit in every cycle with
       rename ready, and 40 core resets of one to four cycles at random
       phases, then 12 of eight cycles
     - ``lkpN_resp_valid``, ``bpuN_valid`` and ``ren_valid`` low in every
       cycle driven from an edge that samples ``rst_n`` low, in every run
   * - AXI readies in a core reset
     - the eight-cycle resets of ``reset_edge.txt`` with the AXI port idle,
       E placed on an ``aclk`` edge and between two in turn
     - ``s_axi_arready``, ``s_axi_awready`` and ``s_axi_wready`` low at every
       ``aclk`` edge of a core reset after the first, in every run

The reset command takes a second argument that places E on an ``aclk``
edge (1) or between two (2), and the bench fails a reset whose E did not
land as asked. The bench view is now flushed at the edge after E, so a
one-cycle reset is followed correctly. The check of the core readies,
which started at the second edge of a reset, now covers every cycle driven
from an edge that samples ``rst_n`` low, the last of them included.

Runs
----

The RTL before the mends is that of e6de279 (release 1.2), with the new
bench files copied in. B0 was made from it with the B0 RTL patch of e6de279
and the new bench patch, as ``make b0-rtl`` does. The RTL after the mends
is that of bc98f0b. Both benches were also run with one mend at a time
taken out of the mended RTL, which showed each fault in its own test.

Before the mends, A0::

   stall   BENCH FAIL cycle 3073 phase 2: rename lane 0 stream 0: micro-op 0 of block 16
           (addr 000001b33430) is 00000000766e690070c61508, expected 0000000039f90f812dd96b62
   reset   BENCH FAIL cycle 304 phase 1: valid in the cycle driven from edge 1 of the core
           reset: lkp_resp 00 bpu 00 ren 11111111, ren_ready 1
   miss    BENCH FAIL cycle 2698 phase 22: AXI ready high at aclk edge 2 of the core reset:
           ar 1 aw 1 w 1

Block 16 is the first hit of the round and lane 0 carries the micro-op of
the hit after it. With the valid mend taken out, ``reset_edge.txt`` failed
first at cycle 247 (``lkp_resp 11 bpu 11 ren 00001111``), and 46 of its 52
resets had a valid high in the cycle driven from E. With the ready mend
taken out, it failed at 12 of the 22 resets whose E fell on an ``aclk``
edge, which are all of those three cycles or longer. The two hang patterns
played alone on the unmended allocator stop on its own assertion at the
ninth issue (``uoc2_rowalloc.sv:429``). With assertions off the bench reports
``stream 0 block looked up in cycle 239 has no micro-op at rename after 124
cycles, ren_valid 00000000``.

.. list-table::
   :header-rows: 1

   * - fault
     - stepping
     - run
     - before the mends
     - after
   * - 1
     - A0
     - ``stall``
     - order at rename, cycle 3073
     - BENCH PASS
   * - 1
     - B0
     - ``stall``
     - order at rename, cycle 3075
     - BENCH PASS
   * - 2
     - A0
     - ``reset``, ``random_1``, ``random_2``
     - valid from edge 1, cycles 304, 1697, 329
     - BENCH PASS
   * - 2
     - B0
     - ``reset``, ``random_1``, ``random_2``
     - valid from edge 1, cycles 304, 1696, 329
     - BENCH PASS
   * - 3
     - A0
     - ``miss``, ``reset``, ``stall``, ``random_1``, ``random_2``
     - AXI ready at aclk edge 2, first in ``miss`` at cycle 2698
     - BENCH PASS
   * - 3
     - B0
     - ``miss``, ``reset``, ``stall``, ``random_2``
     - AXI ready at aclk edge 2, first in ``miss`` at cycle 2678
     - BENCH PASS

After the mends both benches pass their twelve runs. The twelve A0 runs
took 2.9 s together (``stall`` 0.52 s, ``reset`` 0.36 s, ``evict`` 0.88 s the
longest) and the B0 runs 3.6 s. The bench step of the sign-off command on
A0 passed 15 of 15 items in 55 s, build included.

Open points
-----------

Four fault patches no longer applied to the mended RTL and were rebased with
the same faults: ``bpu_valid_one_cycle_late`` (the branch record valid has
its own reset block) and ``b0_wait1_rule``, ``b0_turn_held`` and
``b0_turn_opening`` (the arbitration reads ``head_go`` and the registered
bank compare). ``make bounds-bad`` then caught all seven A0 faults in their
own checkers and ``make b0-bench-bad`` all four B0 faults, both with exit 0.

The AXI ready check needs a core reset of three cycles or more with E on an
``aclk`` edge, so shorter resets leave it unchecked. The order test fixes
its stall and patterns in the case file and does not search for other
patterns that span eight numbers. Of the patterns tried, the hit and miss
sequence h, m, m, m, h, h, h, h, m on one stream did not fail the unmended
RTL in this bench's timing, and the hang needed three waiting hits followed
by misses in the free bank. The pattern is kept in the case.

Mutant survivor 29: the third-line select of the tag compare
------------------------------------------------------------

The sign-off runs of route run M6 left a survivor that release 1.2's draw
did not hold: bit 3 of one OR in the chain that builds ``next2_hot`` (the
way of each head's third line) of pipe 1's tag compare, inverted on its
first input. Depending on the head way and the step of the chain, the
mutant either adds way 3 to the third line's select, so that its slot
kinds are OR-ed with those of way 3, or drops way 3 from it.

The mutant class was emulated in a scratch copy of the RTL, with the head
way and the step chosen at run time, in pipe 1 alone. The twelve runs of
the bench caught 40 of the 56 variants on steps 1 to 7 (step 0 was not
tried before the new case). Heads at ways 1, 5 and 7 were never
three-line blocks beside a way 3 of other slot kinds. A follow-on case of
``mixed``, ``chain_ways.txt``, now fills 48 emptied sets of each bank with
one-line blocks of mixed slot kinds, lookups that move the victims, a
three-line block of plain slots and a second one over the least recent
lines, and looks every block up. With it the bench catches all 64 variants
(``mixed`` 56, ``waydis`` the eight with the head at way 2), and both the
A0 and the B0 bench pass on their RTL. The existing case files are
byte-equal after the generator runs. The sign-off command's mutants check
has not run again with the new case, so survivor 29 itself is not yet seen
killed there.
