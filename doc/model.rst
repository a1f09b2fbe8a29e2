Models of the miss handling
===========================

The miss handling of the slice is model-checked in Murphi with Rumur. The
models were written at the same time as the miss handler's RTL, from the
interface specification, and their findings went into both. Two models cover it. The message model
(``model/miss_protocol.m``) follows the messages between lookups, the pending
table, the cores and the release port in atomic steps. The pipeline model
(``model/lookup_pipeline.m``) steps one bank and the top's miss handler edge by
edge, with every table that the lookup reads and writes later. Both follow the
interface specification, sections Lookup, Results and release, Ordering rules
and Where requests meet.

The checker comes from the Debian package ``rumur`` (``apt-get install
rumur``), and its generated C is compiled with ``cc -O2 -mcx16``. ``make
model`` builds and runs every configuration, and ``make model-mutants``
runs every variant with one protective rule removed. Both come from
``model/model.mk``, build under ``build/model/`` and use two threads. A run
fails on any error, on a time-out of 300 s, or when the checker does not
report "No error found". A mutant run fails unless the checker ends within
the time-out with an error found.

Message model
-------------

Two flows share one pending-table index, each with three packets. A packet is
accepted, looked up in its bank and then reaches the pending table, where it
is allocated (miss), parked or left untracked. Up to two lookups are between
the bank and the table at once, and they reach it in acceptance order. Every
packet at the cores can answer next, so any number of results are in flight
in any order. A result is tracked or released alone, and the filters accept
or reject a tracked result freely. The closing table has 2 entries, the node
store 5 nodes, and the free list is a FIFO. A flow's presence in its bank is
one flag per flow, set by an insert and cleared at any time by a replacement.

A step that meets a message its state does not expect stops with an error: a
tracked result for a flow that is already closing, a walk that reaches a
packet that is not waiting, or an untracked release of a packet that is not
at the cores.

Pipeline model
--------------

One bank with one set of two ways, and two flows sharing one pending-table
index (3 and 2 packets). One rule is one clock edge, and its parameters are
the inputs of that cycle: a descriptor, a result from the cores with the
filters' decision, a soft error in a way, and a raw write. A run has at most
one soft error, and only ``lookup_pipeline_raw`` has a raw write. A lookup is
registered at the bank pins at edge 2, samples the SRAM address at edge 3,
compares at edge 6, touches the pseudo-LRU at edge 7, reads the pending table
at edge 8 and decides at edge 10.

===========================  ==================================================================
part                         as modelled
===========================  ==================================================================
bank ways                    two words, each with tuple, valid bit and error state (none,
                             single-bit or double-bit)
insert queue                 3 writes (insert, erase, correction, raw), drained at an edge
                             without an SRAM read, searched for 3 edges after its drain
same-set reuse               a lookup uses the words read for the last lookup when no write
                             has drained since
pseudo-LRU                   one bit, touched at edge 7 and by an insert, which chooses its
                             way when it enters the queue, after that edge's touch
pending table                valid and closing in flops, tuple, head and tail in the SRAM word
pending write buffer         4 writes, drained at an edge without a miss read, searched for
                             2 edges after its drain
node store and free list     7 nodes, the free list hands out the lowest free node
closing table                2 entries with result status, a count of edges since the
                             decision cycle, walk pointer and tail
release walk                 reads one node, releases it at the next edge, one node every
                             two edges
reserves                     a descriptor is taken only when two nodes and one write-buffer
                             slot are left for every descriptor in flight
===========================  ==================================================================

An insert is loaded into the insert register at the decision cycle and enters
the bank at the next edge. A rejected result has its decision cycle at the
edge that registers the rejection. A lookup that reaches the decision with a
closing count of 9 or more was accepted at or after the decision cycle and
goes untracked. The entry is freed at the first edge with an empty queue and
a count of 9 or more, which is 10 edges after the decision cycle.

Properties
----------

==================  ============================================================================
property            check
==================  ============================================================================
ownership           every node is in the free list or in exactly one queue (walked from head,
                    or from the walk pointer when closing, to the tail), and no node is freed
                    twice
data                every released packet carries its own flow's result, and in the pipeline
                    model a lookup registered at the bank pins after a write of its flow hits,
                    unless a later write or a soft error changed that way first
order               each packet is released once, and tracked packets of a flow leave in
                    acceptance order (the message model also asserts at most one tracked miss
                    per flow)
decision            the pipeline model checks every pending-table decision against the rules of
                    the interface specification, section Lookup, applied to the table's current
                    contents, and that a miss read sees every write decided before it
no deadlock         from every reachable state a state can be reached in which every packet has
                    left, every entry is free and every node is back in the free list (Rumur
                    ``liveness``)
rule 4              no set holds two valid ways of one tuple without an uncorrectable error
rule 5              an entry is freed only with its queue empty and no lookup accepted before its
                    decision cycle still short of the table
closing bound       no packet accepted at or after a flow's decision cycle joins its queue
repair              a correction never writes a word that a newer write replaced, and an erase
                    only hits a damaged or empty way
==================  ============================================================================

Rule 1 holds by construction in both models and is not checked. Rules 2 and
3 are the order and no-deadlock checks.

Runs
----

Runs of ``make model`` on this machine:

==========================  ===============================  ============  ========
configuration               size                             states        time
==========================  ===============================  ============  ========
``miss_protocol``           2 flows of 3 packets             56,769        1 s
``lookup_pipeline``         2 flows, 3 and 2 packets         1,382,914     169 s
``lookup_pipeline_live``    2 flows of 2 packets, liveness   244,633       124 s
``lookup_pipeline_three``   3 flows, 2, 1 and 1 packets      513,743       79 s
``lookup_pipeline_raw``     2 flows, 2 and 1 packets, one    263,511       23 s
                            raw write
==========================  ===============================  ============  ========

All five reported no error, in 7 minutes for the whole target. The liveness
proof takes most of the time, so it runs only at the smaller size of
``lookup_pipeline_live``, and the other pipeline configurations check safety
alone. In ``make model-mutants`` all 15 variants gave a counterexample, the
slowest after 34 s.

Decisions
---------

The following were decided while writing the models. Each is needed for the
checks to pass, and those marked with a switch have a mutant run.

* Rule 4 counts only ways without an uncorrectable error. When the erase of a
  damaged way is skipped because a write to the set is already queued, a new
  insert of the same tuple can go to the other way. The damaged copy never
  matches and the next lookup of the set erases it.
* A hit from an undamaged way takes precedence over an uncorrectable error in
  another way of the set (``HIT_OVER_ERROR``).
* A correction or erase is queued only when no write to the set is queued,
  drained but still searchable, or arriving at the bank pins in the same cycle
  (``REPAIR_BEHIND_WINDOW``). The interface specification, section Lookup,
  names only queued writes, and with that wording the model finds a
  counterexample (below). The specification needs this change.
* A drained bank write stays searchable for 3 edges because of same-set
  reuse. A lookup that reuses words at the edge of a drain searches 3 edges
  later, and with 2 edges it misses the write.
* The pending write buffer needs only 1 edge of search window in this model,
  because a write drained at the edge of a read is impossible. The interface
  specification keeps 2, since the result path's own reads of the table are
  not modelled.
* A write enters the pending write buffer or the insert queue at one edge and
  drains at a later one.
* A park and a tracked result of the same flow at the same edge: the park's
  new tail is written into the closing entry that the result makes
  (``SAME_EDGE_TAIL``).
* The result path decides in one edge on the pending word with the buffer
  applied, and reads the head handle from the node store.

What the models leave out
-------------------------

* Reset, BIST, configuration packets other than one raw write, counters, the
  hash, the filters' state (the decision is free), and more than one bank,
  set or pending index.
* The verdict register, the miss FIFO, and back-pressure on ``mis_`` and
  ``rel_``.
* With one pending index at most one flow is closing, so the closing table
  never fills and the walk's choice of the oldest flow is not exercised.
* The ``ins_wait`` pulse, because with one set a write never waits: reuse
  leaves the SRAM free in the cycle after a read.
* Port conflicts of the node store and the free list, the result path's
  pending-table reads and its rate of one result in 4 cycles.
* The split of a way into tag and result words. A way is one word, so a hit
  that returns another flow's result cannot be expressed.

Counterexamples
---------------

Each mutant run of ``make model-mutants`` removes one protective rule and
must end in a counterexample. The traces below are the shortest that the
checker found. Edges are counted from the first packet's acceptance, and A
and B are flows that share one pending-table index (and, in the pipeline
model, one set). Each becomes a testbench case.

Message model:

==========================  ================================================  ==================================================
switch removed              counterexample                                    testbench case
==========================  ================================================  ==================================================
``HEAD_MATCH`` (DR-2)       A1 misses and A2 parks. A1's result is            A flow rejected by the DNS filter with one parked
                            rejected, so A is closing. A3, accepted after     packet, and a later packet of the flow whose
                            the decision, goes untracked, and its result      result returns while the flow closes. A3 must
                            matches A's tuple and is taken as a second        leave alone with status untracked.
                            tracked result.
``TRACKED_INSERT_ONLY``     A holds the index. B1, B2 and B3 go untracked,    Index collision run with three packets of the
(DR-3)                      and the results of B2 and B3 are both inserted.   losing flow. No result of an untracked packet is
                                                                              inserted (``CNT_INSERTS``), and rule 4 holds.
``WINDOW_FROM_REJECT``      A rejected flow never gets a decision cycle, so   DNS flow with parked packets, then a packet of
(DR-8)                      its entry is never freed (liveness fails).        a colliding flow, which must get verdict miss.
``LATE_UNTRACKED``          A1 misses, A2 parks, A1 is rejected. A3,          A flow rejected by a filter and kept at line rate
                            accepted after the decision, parks in the         after its result. Packets accepted at or after the
                            closing queue, which can then grow for ever.      decision cycle go untracked, and the flow leaves
                                                                              the closing table.
``EMPTY_TAIL`` (DR-9)       B1 misses and is rejected. B2 parks, and linking  A flow with two or more parked packets. Every
                            its node rewrites B1's node, so B2 is released    handle is released exactly once, in order.
                            twice and B1 never.
``FREE_AFTER_WINDOW``       A1 misses, A2 parks, A3 is between bank and       A rejected flow with a packet accepted within 10
(rule 5)                    table when A1 is rejected. The walk empties the   cycles before the rejection. It must be parked and
                            queue and the entry is freed. With the rule-5     released with the rejection's status.
                            check taken out, A3 allocates a second tracked
                            miss and A is inserted twice.
==========================  ================================================  ==================================================

Pipeline model:

==========================  ================================================  ==================================================
switch removed              counterexample                                    testbench case
==========================  ================================================  ==================================================
``PENDING_WINDOW`` = 0      A1 at edge 0, B1 at edge 1, A2 at edge 3. A1      Two packets of a new flow 2 to 4 cycles apart,
(DR-1)                      decides at edge 10, A2 reads the table at edge    with a hit or another flow's miss between. The
                            11 and misses A1's write, which drains at edge    second must be parked.
                            12. A2 searches at edge 13, finds the old word
                            and would go untracked.
``BANK_WINDOW`` = 0         B's insert drains at edge 32. B2 reuses the       Inserts drained under back-to-back lookups of the
(DR-1)                      words read for A3 at edge 31 and searches at      set, with the flow looked up in the cycle after
                            edge 35 without the drained write, so it misses   its insert. With ``BANK_WINDOW`` = 2 the model
                            although its lookup reached the pins after the    also fails.
                            insert.
``REUSE_CHECK``             B's insert drains at edge 25. B2 reuses words     A lookup of a flow more than 3 cycles after its
                            read at edge 3 and misses B.                      insert drained, with the set idle between. It
                                                                              must hit.
``HIT_OVER_ERROR``          A in way 0, B in way 1, a double-bit error in     A double-bit error written by raw write into one
                            way 0. B2 misses although way 1 holds B, and      way while another way holds the flow. The flow
                            its result would be inserted a second time.       hits, the damaged way is erased, and nothing is
                                                                              inserted.
``REPAIR_BEHIND_WINDOW``    A in way 0 gets a single-bit error. A2 finds it   A raw write to a way arriving at the bank while a
                            at edge 19, the edge at which a raw write of a    lookup corrects that way, swept over the offsets
                            zero word to way 0 reaches the bank pins. The     of cycles 3 to 6. A raw read afterwards returns the
                            correction is queued behind it and restores A.    raw written word.
``HEAD_MATCH`` (DR-2)       A result echoing a parked packet's handle is      Results returned out of order for a flow with an
                            tracked, and the walk releases a packet that is   earlier untracked packet (DR-2 sequence G1 to G3).
                            still at the cores.
``LATE_UNTRACKED``          A packet accepted after a rejection's decision    As in the message model.
                            cycle parks in the closing queue.
``FREE_AFTER_WINDOW``       A1 to A3 are released by edge 19 after a          As in the message model.
(rule 5)                    rejection at edge 13, and the entry is freed at
                            edge 20 while B1, accepted at edge 12, is still
                            short of the table.
``SAME_EDGE_TAIL``          A2 parks at edge 13, the edge at which A1's       A1's result timed to arrive at each cycle around
                            result is taken. The closing entry keeps the old  A2's decision (cycles 8 to 12 after A2). All
                            tail and A2's node is lost (ownership fails).     packets leave once, in order.
==========================  ================================================  ==================================================

``make model-mutants`` was also run with a variant that changes nothing (the
closing table size set to its own value). It failed with "no
counterexample", as it must.
