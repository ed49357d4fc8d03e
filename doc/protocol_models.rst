Protocol models
===============

The fill, lookup and snoop protocol of Ridgefield-UOC2 is checked with two
Murphi models, explored exhaustively by the rumur model checker. Both models
work on one set of one bank with three ways and blocks of one or two lines,
which is the smallest size at which a fill must evict a stored block, a
refill can meet a lookup that holds its ways, and a snoop can race a fill.
Every line carries its block, its version and its position as ghost data, so
each read can be compared with what the lookup matched. A code write raises
the version of every block in the page it names.

``model/messages.m`` steps through the messages between the units, one
message or one indivisible action a step. ``model/pipeline.m`` steps the
bank pipeline one clock cycle a step, with the registers, stalls and
bypasses of the architecture's section "Operation".

Running the models
------------------

``make -C model`` (called by ``make model``) translates each model with
rumur, compiles the generated C with ``-std=c11 -O2 -mcx16`` and runs it
with four threads. It fails if rumur is missing, if a run reports an error,
or if its log lacks "No error found". The generated C, the verifiers and the
logs are written to ``build/model/``. Rumur is the Debian package
``rumur``. The models are not run in CI, because CI machines do not install
rumur.

Every run ends once its budgets of lookups, evictions, code writes and
register changes are spent, so a final state without successors is normal.
Deadlock is therefore checked by liveness properties rather than by rumur's
deadlock detection, which is switched off.

Both models leave every idle register and buffer field undefined, so that
idle states compare equal. Ways are a scalarset, so symmetric way
assignments are explored once.

Message model
-------------

Units and messages
~~~~~~~~~~~~~~~~~~

=========================  ==========================================================
unit                       contents
=========================  ==========================================================
first-level cache          evicts a block line by line with its current version;
                           after a code write it keeps evicting the block it had
                           started, with the old version
fill unit                  receive, discard through ``evict_last``, complete,
                           tag row read with victim choice and clear, wait for held
                           ways, data writes, tag row write, valid-bit set, buffer
                           release once no lookup that matched it remains
lookup                     acceptance, tag compare and response (hit from the
                           buffer or the ways, miss, dropped), row reservation,
                           one read per line
decoders                   one row with ``dec_last`` for each missed block
queue and rename           rows reserved in each stream's order with oldest-first
                           refusal, written in any order, read in row order
snoop unit                 acceptance, tag row read, clear, end of walk, and the
                           compare of the buffered block and of the offered line
                           for the whole walk
registers                  enable and way-disable changes with their clear
=========================  ==========================================================

The set's tag entries, data lines and valid bits are kept apart, because the
fill writes them in separate steps. Rename takes a row as soon as it is the
head row and has been written. This removes the interleavings of the rename
port, while a reserved row is still held until every row ahead of it has
been written.

Block 0 lies in page 1. Block 1 lies in page 0 and runs into page 1, so a
snoop of page 1 clears both and a snoop of page 0 clears block 1 only. Each
block's line count is chosen in the start state and again at every code
write.

Configurations
~~~~~~~~~~~~~~

One run with every budget at once did not end within ten minutes (over
90 million states), so the model is run in three configurations that differ
only in their constants. The Makefile derives the second and third from the
file.

=============  =======  =========  ======  =======  ==========================
run            lookups  evictions  writes  changes  stream 0 lookups in flight
=============  =======  =========  ======  =======  ==========================
messages       2        2          1       0        1
registers      2        2          0       2        1
queue          6        2          0       0        2
=============  =======  =========  ======  =======  ==========================

The queue has two rows. Stream 1 holds one lookup in flight in every
configuration.

Left out
~~~~~~~~

* A code write and a register change in the same run.
* More than two lookups while evictions and a code write are active.
* The pseudo-LRU order and the preference for invalid or unheld ways: any
  enabled ways may be chosen as victims, which covers every replacement
  policy.
* The 16-cycle forced fill, the second bank, more than one set, and the
  line contents beyond block, version and position.
* Decoder rows of more than one line.

Pipeline model
--------------

Registers and tables
~~~~~~~~~~~~~~~~~~~~

================  ===============================================================
item              contents
================  ===============================================================
L                 lookup register, one entry
A/T               lookup whose tag read is in flight, with its fill-buffer match
T hold            registered T result while D is busy
D                 block being issued, waits for ``res_grant``, one line a cycle
R                 line read from the data macro, or a fill-buffer line index
tag macro         one row, with outputs that are valid only in the cycle after
                  a read and are tagged with the unit that read them
data macro        one line per way
valid bits        flip-flops, a clear wins over a set in the same cycle
fill unit         receive, tag read, victim choice and clear in the cycle the
                  row returns, hold wait, one data write a cycle when D reads
                  nothing, tag row write, valid-bit set, buffer release
snoop walk        read when the port is free, forced read after a refused cycle,
                  clear in the cycle the row returns, then the rest of the walk
================  ===============================================================

Tag port priority is the forced snoop read, the lookup read, the fill tag
write, the fill tag read and the snoop read. A lookup leaves L only when its
T result is sure of a register. The inputs of each cycle are chosen freely:
a lookup for either block, ``res_grant`` for a waiting D block, the start of
an eviction, a cycle without a line on the eviction port, a code write to
either page and the end of the walk.

Block 0 has two lines and block 1 one line. The run allows four lookups,
three evictions and one code write.

Left out
~~~~~~~~

* The second stream and the second pipe, and so the row order between pipes
  (checked in the message model).
* Register changes (checked in the message model).
* The 16-cycle forced fill. Without it a fill can wait for as long as lookups
  keep the tag port, which the liveness properties allow because the
  lookups can stop.
* Miss handling beyond the response.

Properties
----------

=================================  ========  ========  =====================================================
property                           messages  pipeline  check
=================================  ========  ========  =====================================================
ownership                          yes       yes       for every head with all its lines valid: its lines are
                                                       exactly its own (block, version, position, last flag),
                                                       and no way lies in two such blocks
one copy                           yes       yes       no two such blocks have the same tag
data                               yes       yes       every line read equals the matched block, version and
                                                       position; a buffer read finds the buffer still held
whole block                        no        yes       a hit has the block's full line count
snooped page                       yes       yes       a lookup accepted after a walk ends neither hits on nor
                                                       delivers a version older than the code write
stream order                       yes       no        rename receives each stream's rows in response order,
                                                       and a block's lines in position order
oldest-first reservation           yes       no        a refused requester is overtaken at most three times,
                                                       one more than the number of rows
disabled store and ways            yes       no        no valid line in a disabled way or a disabled store
victims                            yes       no        chosen ways stay invalid until the valid-bit set
eviction link                      yes       yes       every accepted line is the one the fill unit expects
T result registered                no        yes       T, the fill and the snoop use the tag row only in the
                                                       cycle after their own read
deadlock                           yes       yes       from every state the pipe can drain and the fill unit
                                                       can return to idle (liveness)
=================================  ========  ========  =====================================================

Response order is not checked separately, because both models answer a
stream's lookups at T in acceptance order by construction.

Results
-------

The runs below were made with rumur 2025.02.02 and gcc 12.4 with the fill
clearing only chains of valid heads, on three threads of a shared machine
(``make model THREADS=3``), and every run ended with "No error found". The
whole of ``make -C model``, translation and compilation included, took about
9 minutes. The earlier rule, which also cleared chains of invalid heads, gave
the same counts for the message runs and 1,175,902 states for the pipeline
run.

=====================  ============  =============  ========
run                    states        rules fired    time (s)
=====================  ============  =============  ========
messages               3,039,146     10,113,076     102
messages (registers)   910,658       3,593,004      38
messages (queue)       1,935,022     7,092,848      119
pipeline               1,168,418     7,402,850      214
=====================  ============  =============  ========

Findings
--------

A walk's clear can leave part of a block valid. The first message model
required every line of a valid head to be valid, and failed. The walk read
the set's row while way 1 held block 1 of the snooped page. Before the walk
cleared way 1, a fill for block 0 chose ways 0 and 1 as victims, wrote them
and set their valid bits. The walk then cleared way 1, from the row it had
read, and left block 0 with its head valid and its second line invalid. The
state is harmless only because a hit needs every line of the block valid,
and because a fill clears every chain of a valid head in its row that
contains a victim. The specification must state both. In the cycle-accurate
model the same race needs the valid-bit set and the walk's clear in one
cycle, where the clear wins.

The models first cleared the chains of invalid heads as well, which the
design does not do. With the design's rule, valid heads only, all four runs
again ended with "No error found", so no counterexample was found and no
bench test was added. The three message runs explored the same number of
states as with the earlier rule, and the pipeline model 7,484 fewer.

The one-cycle wait between the victims' clear and the first data write is
implied by the tag port. The fill's tag read takes the port in the cycle
before the clear, so no lookup is at T in the cycle of the clear, and a
lookup that compared the old valid bits a cycle earlier is in the hold or D
register by the time of the first write. A variant that writes in the cycle
of the clear passed. The wait stays in the specification, because it is
needed as soon as the victim choice is made later than the cycle the row
returns.

A lookup that matches a block still missing lines is seen only when the
eviction link leaves cycles between the lines of a block. With lines on
consecutive cycles the block is complete before the lookup's T stage reads
the line count, and the seeded variant passed until gaps were added to the
model. The testbench must drive such gaps.

The oldest-first rule cannot be shown to matter with two lookups. The
message model needs a third requester, so the queue configuration allows six
lookups and two lookups in flight on stream 0.

Decisions
---------

Each of these is a rule that the model assumes and the specification must
state.

#. When a code write is made, the first-level cache drops its copies of the
   page, except the block it is evicting, which it completes on the link
   with the old code. The snoop request for the page follows.
#. A stale line offered on the port during a walk is compared with the
   walk's page. A match is kept with the port until the line is accepted,
   and its block is then discarded through ``evict_last``, even after the
   walk.
#. The snoop clears the lines of the valid heads of the row it read, by
   way, in the cycle the row returns.
#. A snoop match on a block being committed cancels its valid-bit set and
   ends the commit, which writes nothing more. The buffer is then released
   as after a commit.
#. A hit needs the head and every line of its chain valid.
#. At its tag read the fill clears every chain of a valid head in the row
   that contains a chosen way, and every valid copy of its own tag whose
   line count differs.
#. A fill reuses the ways of a valid copy of its own tag when the line
   counts are equal. Otherwise it may choose any enabled ways. A held way
   only delays the first data write, which waits until neither T hold nor D
   holds any chosen way, reused ways included.
#. Only the fill writes a tag row, so its read-modify-write needs no lock.
   The merged row replaces the entries of the chosen ways only.
#. The valid bits are set in the cycle after the tag row write.
#. The block is dropped when the fill's tag read finds fewer enabled ways
   than lines.
#. The buffer is released by dropping ``fb_valid``, waiting at least one
   cycle, and then waiting until no lookup that matched it is in A/T, T hold,
   D or R.
#. A line that arrives while the store is disabled starts a discard that
   runs through ``evict_last``, even if the store is enabled again before
   the block ends.
#. An enable or mask change clears the bank's valid bits, cancels the
   pending valid-bit set, releases a complete buffered block and discards a
   partly received block through ``evict_last``.
#. A refused reservation blocks every other requester until it is granted.
   A decoder row is eligible only when its stream has no lookup awaiting a
   response or a reservation.
#. The protection of the snooped page covers lookups accepted after the walk
   ends. A lookup accepted earlier may deliver the old code.

Seeded errors
-------------

Each model was run with a known-bad rule, in a scratch copy, to show that
its properties catch it. The state count is the number explored before the
error was found, which varies from run to run with four threads.

=======================================  ==========  ============================================  =========
bad rule                                 run         failed property                               states
=======================================  ==========  ============================================  =========
requesters reserve while another waits   queue       reservation overtaken without bound           895,485
hold check skips reused ways             messages    line read is not the matched block            641,553
offered line not compared during a walk  messages    hit on a block of a snooped page              61,179
register change cancels nothing          registers   no valid line in a disabled way               8,262
fill ignores T hold and D                pipeline    line delivered is not the matched block       118,867
buffer match before ``evict_last``       pipeline    hit on a block with lines missing             1,443
buffer freed under matched lookups       pipeline    buffer freed under a lookup                   27,521
first data write in the clear cycle      pipeline    none (see Findings)                           1,076,134
=======================================  ==========  ============================================  =========

The register change variant neither cancels the pending valid-bit set nor
discards the partly received block. The first of the two is what fails.

Testbench tests
---------------

Each counterexample is written as a directed test. All addresses fall in one
set of one bank. Block A is a one-line or two-line block in page P, and
block B is in page P-1 with ``evict_cross`` set.

Two-line block starved of rows
  Stimulus: ``ren_ready`` low until the queue holds a stream 1 row. Stream
  0 looks up a stored two-line block while stream 1 looks up a stored
  one-line block every cycle, and stream 1 misses now and then so that its
  decoder rows compete too. ``ren_ready`` is then toggled so that one row is
  freed at a time.
  Expected: once stream 0's block has been refused it is granted before any
  later stream 1 reservation or decoder row. Stream 0's micro-ops reach
  rename within a bounded number of cycles.

Refill of a block held at D
  Stimulus: store one-line block A and look it up with ``ren_ready`` low, so
  that it waits at D. Write the code of page P (snoop held off, or its walk
  not yet past the set), then evict A again with new slots.
  Expected: the fill reuses A's way but writes nothing until the lookup has
  left D. The lookup delivers the old slots only, and a lookup accepted after
  the snoop walk ends delivers no slot of page P's old code.

Stale line waiting on the port through a walk
  Stimulus: keep the fill buffer busy (a buffered block matched by a lookup
  that waits at D with ``ren_ready`` low). Offer the first line of block A
  while ``evict_ready`` is low, send a snoop of page P, and let the walk end
  before ``evict_ready`` rises.
  Expected: the line is accepted and discarded, with the rest of its block
  through ``evict_last``. A lookup of A after the walk misses, and the fill
  counter does not count the block.

Register change during a fill
  Stimulus: write CTRL to disable the store, or WAYDIS of the bank, in each
  cycle of a fill from the first accepted line to the valid-bit set,
  including between the tag row write and the set.
  Expected: no line becomes valid in a disabled way or while the store is
  disabled. A partly received block is discarded through ``evict_last``,
  and a block that started while the store was disabled stays discarded
  after it is enabled again.

Fill against held ways
  Stimulus: look up two-line block A with ``ren_ready`` low so that it
  waits at D, look up A again so that the second result waits in T hold, and
  evict block B with enough lines to need A's ways.
  Expected: the fill writes no chosen way while it is held, and both
  lookups deliver A's lines unchanged.

Lookup during a gapped eviction
  Stimulus: evict two-line block A with one or more idle cycles between its
  lines, and look up A in each of those cycles.
  Expected: no lookup hits the buffer before ``evict_last`` is accepted, and
  a hit delivers both lines.

Buffer release under a matched lookup
  Stimulus: evict block A, look it up from the buffer with ``ren_ready`` low,
  let the commit end and offer block B at once.
  Expected: ``evict_ready`` stays low until the lookup has passed R, and the
  lookup delivers A's slots, never B's.

Walk against a fill reusing a snooped block's ways
  Stimulus: store one-line block B, evict two-line block A so that it needs
  B's way, and send a snoop of page P-1 so that the walk reads the set just
  before A's tag row write and clears B's way in the cycle of A's valid-bit
  set.
  Expected: a lookup of A either hits with both lines or misses, and never
  returns a partial block.

Not checked
-----------

* Any size above one set, three ways, two-line blocks, two rows and the
  budgets above. The bank, the second pipe and the queue are checked only
  in the message model, at message granularity.
* Liveness under fair scheduling: the liveness properties show only that
  draining is always possible. Starvation is checked through the bounded
  overtaking of a refused reservation.
* The 16-cycle forced fill, the pseudo-LRU tree, slot packing, the unpack,
  the branch records, the counters, the AXI4-Lite side, resets and the
  B-step changes.
* The RTL itself. The models check the rules, not their implementation.
