Lobito-FRC slice specification
==============================

The slice (``frc_slice``) is one flow-result cache of a router network
processor, in ASAP7 at 1.06 GHz. It takes one parsed-header descriptor per
cycle, hashes the 5-tuple with CRC-32, looks the flow up in one of four banks
and answers with a verdict 11 cycles later. A hit returns the result that the
packet-processing cores computed for the flow's first packet. A miss is sent
to the cores, and later packets of the same flow are parked until the result
returns and are then released with it. The caching and filter schemes follow
"An Improved Cache Mechanism for a Cache-based Network Processor", sections 3
and 4. Everything seen at the ports (messages, codes, registers, ordering
rules and the outcome where requests meet) is defined in the interface
specification, and is not repeated here. A faster bin of the same slice at
1.2 GHz is specified in section Speed grade 1.2 GHz.

The design has two levels. The bank partition is hardened once and placed
four times.

=========  =============  ====================  =======  =======  =========================================
level      module         instances             planned  cell     contents
                                                cells    ceiling
=========  =============  ====================  =======  =======  =========================================
partition  ``frc_bank``   ``u_bank0`` to        25,000   50,000   4 tag and 4 result SRAMs, SEC-DED check
                          ``u_bank3``                             and correction, 4-way compare,
                                                                  pseudo-LRU in flops, insert queue, BIST
                                                                  compare
top        ``frc_slice``  one                   17,000   34,000   header input, hash, configuration and
                                                                  counters, miss handler, allocation
                                                                  filters, result path, release engine,
                                                                  verdict, BIST controller, reset
                                                                  pipeline, 5 SRAMs
=========  =============  ====================  =======  =======  =========================================

The slice holds about 117,000 cells and 37 SRAMs. The SRAMs sit behind the
wrapper ``frc_sram`` and the gated register groups behind ``frc_clock_gate``.
The number of ways is the parameter ``WAYS``, which may range from 3 to 6.
Only 4 gives the 37 SRAMs, and the figures below assume 4.

Lookup pipeline
---------------

The pipeline has a fixed latency and never stalls, because the verdict port
has no ready. The resources that a descriptor may need are reserved when it is
accepted (see Reserves), and ``hdr_ready`` falls when a reserve runs short.
Cycle numbers follow the interface specification, section Ports. The
register of cycle *n* is loaded at edge *n*, and edge 0 accepts the
descriptor.

=====  =====  ==============================================================================
cycle  level  register loaded at the edge, and the work done in the cycle before it
=====  =====  ==============================================================================
0      top    descriptor register
1      top    CRC-32 of the tuple, giving bank, set and pending-table index, and
              configuration decode. The lookup is loaded into the register of its pair of
              banks (0 and 2, or 1 and 3), placed near their pins.
2      bank   lookup input registers at the bank pins
3      bank   SRAM address and enable sampled by all 8 macros
4      bank   raw tag and result words captured in the first functional flops
5      bank   syndrome of each word and difference between each stored tuple and the
              lookup tuple, for each way
6      bank   corrected compare, hit and way, error flags, and the search of the insert
              queue
7      bank   pseudo-LRU touch, result select and SEC-DED correction, response registers
8      top    response registered. For a miss, the pending table samples its index.
9      top    pending-table word captured
10     top    tuple compare with forwarding from the pending-table write buffer, decision
11     top    verdict register, which drives ``vrd_``
=====  =====  ==============================================================================

The verdict leaves 11 cycles after acceptance against the limit of 14. The
three spare cycles are kept for wire stages that layout may need.

Lookup in the bank
~~~~~~~~~~~~~~~~~~

A lookup reads the set in all four tag SRAMs and all four result SRAMs. The
read data goes straight into the capture flops of cycle 4 with no logic
between. In cycle 5 each way's syndrome and the XOR of its stored tuple with
the lookup tuple are registered. In cycle 6 a single-bit error is corrected in
the difference vector, and a way hits when it is valid, its corrected
difference is zero and neither of its words has an uncorrectable error. A way
with an uncorrectable error is left out of the match alone, so a hit in
another way of the set still hits. In cycle 7 the result word of the hit way
is selected and corrected, and the response registers drive ``rsp_``.

The insert queue holds 4 writes. Each queued insert is compared with the
lookup in cycle 6, and a match is a hit with the queued result and class.
Because a lookup samples the SRAMs in cycle 3 and searches the queue in cycle
6, a write that leaves the queue for the SRAMs stays searchable for 3 more
cycles. Otherwise a lookup that read the old word before the write would find
neither copy.

A lookup that repeats the set of the bank's previous read, with no write to
that set since then, leaves the SRAMs idle and is served from the capture
flops. The capture flops therefore load only after a read. A single flow at
line rate reads each SRAM once and then not again until a write to its set.

A correctable error is corrected in the lookup, and the corrected word is
written back through the insert queue. An uncorrectable error queues a write of
zero words to both SRAMs of that way, which leaves an invalid entry with
correct check bits. Neither write is queued when the queue already holds a
write to the same set.

The pseudo-LRU state is 3 bits per set for 256 sets, in flops. Each set's
bits are updated from their own value in cycle 7, so a lookup of the same set
one cycle later sees the touch. An insert chooses its victim way when it enters
the queue, from the state with any touch of the same cycle bypassed into it,
and then touches that way.

Miss decision
~~~~~~~~~~~~~

The bank response of cycle 7 enables the pending-table read directly, so that
the SRAM samples the index at edge 8 for a miss only. The word is captured at
edge 9 and compared with the tuple in cycle 10. Writes decided in cycle 10 go
into the pending-table write buffer, which the compare searches, and are
drained in cycles without a read. A drained entry stays searchable for 2
cycles, the distance from the read to the compare. The valid bit of each of
the 256 entries is kept in flops, and an entry is closing while the closing
table holds its index.

The decision (allocate, park or untracked) follows the interface
specification, section Lookup. On allocation, the packet's handle is written
into the head node of a new queue, whose next pointer names an empty tail
node. On parking, the handle and a new empty node's number are written into
the old tail node in one write, and the pending-table word is rewritten with
the new tail. A packet with verdict miss or untracked enters the miss FIFO,
which drives ``mis_``.

Configuration packets are decoded in cycle 1 and follow the slot through the
pipeline without a lookup. A raw read (``RAW_READ0`` to ``RAW_READ2``) uses
the slot of its packet to read the word that ``RAW_ADDR`` names, so it
counts as a lookup of that bank. A raw write is posted to the bank's insert
queue.

Reserves
~~~~~~~~

Each accepted descriptor writes its tuple and handle into one of the 16
entries of the descriptor store, and the slot carries only the entry's number
from then on. The miss FIFO holds entry numbers, and each entry owns one
pending-table write-buffer entry (index, head and tail); the tuple of every
pending-table write is that of the descriptor that caused it. A slot that
hits or carries a configuration packet gives its entry back at edge 8, once
its handle has been taken for the verdict. A miss or untracked slot keeps it
until its miss is loaded into the ``mis_`` register and its pending-table
write has drained. Each descriptor also holds two free nodes until its lookup
is known to hit or is decided. ``hdr_ready`` falls when the free entries or nodes
cannot cover the descriptors already accepted and the two acceptances that
the reserve has not yet counted. ``STATUS`` bits 24:16 show the free nodes
that are not reserved.

Writes to the pending table drain in cycles without a miss read. They give
way to the result path's reads until three writes are queued, and go ahead of
them from then on, so that entries waiting for a drain do not fill the
store.

Result path and release
-----------------------

The result path takes a result from ``res_``, hashes its tuple with a second
CRC-32, reads the pending table at the index and then the head node in the
node store. The result is tracked when the tuple matches a valid entry and the
handle equals the head node's handle. In parallel it reads the rare-port
counter and scan-detector words that the filters need. A tracked result is
checked by the filters in the order of the interface specification, section
Allocation filters, and is then either loaded into the insert register of its
bank or registered as rejected. That edge is the flow's decision cycle.

The insert register reaches the bank pins one cycle later, like the lookup
register. A lookup accepted at the decision cycle therefore reaches the bank
pins one edge after the insert and sees it.

A tracked result moves its flow into the closing table, which holds 4 flows
in flops. Each entry keeps the pending index, the result, the class, the
release status, the decision cycle, the walk pointer, the queue's tail and
the handle of the first packet. A packet parked into a closing flow also
moves the tail in its entry. The result path takes the next result as soon as
the closing table has room, and ``res_ready`` is low while it is full.

The result path holds one result in each of its two stages and decides them
in order, so a second result of a miss always reaches its decision after the
first one has entered the closing table. The closing-table search at the
decision then leaves it untracked. The pending word that a stage has searched
goes stale if the flow leaves the closing table before the decision, which
can happen when the second result arrives near the leave or waits at the
release port. Each stage therefore sets a flag when a flow with its index
leaves after its search, and a flagged result is never tracked. The result is
a duplicate when its search matched and either a closing entry holds its
index and handle, or the flow that left had its handle. The first packet's
handle is kept in the closing entry because the walk returns the head node
to the free list after the first release, and another flow can then
overwrite it. The duplicate event is registered as the result is released
and counts in ``CNT_DUPLICATES``.

The release engine serves the oldest closing flow that has a packet to
release. The first packet's handle and next pointer come from the head-node
read of the result path, and each later node is read once. Because the next
pointer can be used only after its capture flop, the engine releases at most
one packet every two cycles. A packet accepted before the decision cycle
that reaches the pending table while its flow is closing is appended to the
queue and released by the same walk. A packet accepted at or after the
decision cycle is left untracked instead. Without this rule a busy flow could
keep its entry indefinitely, because each freed node would admit another of
its packets.

A flow leaves the closing table once its queue is empty and 10 cycles have
passed since its decision cycle. By then all lookups accepted before the
decision have passed the pending-table compare. Its pending entry is then freed
in the flops and its last empty node returns to the free list.

An untracked result is released alone with status untracked in a cycle that
the walk leaves free, and is never inserted. Untracked packets therefore leave
in the order of their results.

The free list keeps four 8-bit node numbers in each 32-bit word. Pops and
pushes are collected in flops and cost one SRAM access per four nodes.

The rare-port and scan-detector updates for each verdict miss or untracked go
through a queue of 4 updates. Each update is a read-modify-write of one word,
and an update that finds the queue full is dropped and counted.

The protocol is model-checked by two Murphi models: ``miss_protocol``, at the
level of messages, and ``lookup_pipeline``, cycle by cycle with the pending
table, node store, free list, closing table and insert queue. Their results
are kept in the run records.

Reset and initialization
------------------------

``rst_n`` is synchronous. The top's reset pipeline registers it once and
drives each bank's ``rst_n``, and each bank registers it again at its pins.
The initialization walk must not start before the bank stage has released,
or its first clears would be lost in a bank that is still in reset.

The ready flops of ``hdr_`` and ``res_`` are cleared from ``rst_n`` itself and
not from the registered reset. Otherwise a transfer could complete at the edge
at which the logic behind the port is cleared. Both ready flops also stay low
while any stage of the reset pipeline is low and until the initialization walk
has ended. Without this rule a reset of one cycle would let them rise again
one cycle later, before the tags are cleared.

After the pipeline releases, the initialization walk runs for 256 cycles, one
set per cycle. Each bank writes zero words to all 8 SRAMs of the set
(``clr_valid``), and the top zeroes the rare-port counters and the scan
detector and fills the free list with nodes 0 to 255. The pending table and
the node store need no walk, because their valid state is in flops. The walk
also runs when ``test_bist_en`` falls, and keeps the BIST results.

BIST
----

BIST is one controller at the top. While ``test_bist_en`` is high it tests all
37 SRAMs at once on raw words, check bits included, with the march of the
interface specification, section BIST. The march is March C- with solid
backgrounds, followed by a write, a read and write, and a read with the
alternating backgrounds A and B. Solid backgrounds give both bits of a shorted
pair the same value, so the short is never seen. The alternating passes give
neighbouring bits opposite values.

The march takes 14 x 256 = 3,584 cycles. With the few cycles of the pipeline
from the controller to the bank capture flops and back, ``test_bist_done``
rises about 3,590 cycles after ``test_bist_en``, under the limit of 5,000.

The controller drives ``bist_*`` to each bank through the register of its
pair of banks and the bank's pin registers, and to the top's SRAM collars
directly. The collars select the BIST inputs while ``bist_en`` is high. Each bank delays ``bist_check`` and
``bist_expect`` to its capture flops and compares there, so no BIST logic sits
between the read data pins and the first functional flop. The scan detector
takes part only at addresses 0 to 63. Each bank returns 8 sticky fail bits and
the top adds 5. Raising ``test_bist_en`` also clears the traffic state listed
in the interface specification, section BIST.

Scan
----

Scan is full scan with muxed-D scan flops (the kit's ``SDFH`` cells) in chains
of at most 600 flops. Each bank has 10 chains on ``test_scan_in[9:0]`` and
``test_scan_out[9:0]``, and the top has 10 more, 50 in all. A chain crosses a
level only at that level's scan ports. Until the chains are stitched,
``test_scan_out`` is driven low.

The collar of each SRAM observes the macro inputs (enable, write enable,
address and the write data folded to 16 bits by XOR) in flops that are clocked
only in test mode. The read data is controlled through its capture flops,
which are scan flops like any other.

Ten chains of 600 give each level room for 6,000 scan flops, collar flops
included. The bank holds 5,329 and fits. The top holds 6,815, whose largest
groups are the descriptor store (16 entries of 136 bits), the 256
pending-table valid bits, the result path, the closing table, the counters and
the configuration registers. The descriptor store cannot shrink without
losing throughput, because every accepted descriptor holds an entry for at
least 8 cycles.

The top's flops are therefore shared out over all 50 chains. Each of the 40
bank chains starts at the slice's scan input with a segment of top flops,
which enters the bank at its own ``test_scan_in`` pin, and the top's own 10
chains take the rest. The segment size follows from the flop counts at
stitching and balances the two kinds of chain. With 6,948 top flops and 533
flops in the longest bank chain, each segment holds 32 flops (the 32 nearest
that bank pin) and each of the top's chains 566 or 567, so the longest chain
of the slice holds 567 flops and a bank chain 565.

The placement stitch fixes which flops form each chain or segment. Once the
clock tree is built, each chain and segment is linked again in the order of
its flops' clock arrival at FF, latest first, so that a link launches no
earlier than it captures. Among the flops within 2 ps of the latest one left,
the nearest to the last one linked comes next, which keeps the flops of one
clock leaf together and the links short. A link may therefore capture up to
2 ps after it launches, which the scan flop's own clock to output of about
34 ps at FF covers. A collar observe flop never ends a chain. The first flop
of a chain is its latest, so the link from the scan input pin is the
hardest hold path of the chain, and the repair on the routed database pads
it.

Memories
--------

================================  ===================  =====  =====================================================
SRAM                              macro                count  word
================================  ===================  =====  =====================================================
tag, one per way and bank         ``fakeram_256x128``  16     tuple, valid, class, 7 zero bits, 8 check bits
result, one per way and bank      ``fakeram_256x64``   16     result, 8 check bits
pending table                     ``fakeram_256x128``  1      tuple, queue head, queue tail, spare bits
node store                        ``fakeram7_256x32``  1      handle, next node
free list                         ``fakeram7_256x32``  1      four free node numbers
rare destination port counters    ``fakeram7_256x32``  1      window, current count, previous count
scan detector                     ``fakeram7_64x28``   1      window, destination group, distinct count
================================  ===================  =====  =====================================================

Bit positions of the tag, result and filter words are those of the interface
specification, sections Memory words and check bits, and Allocation filters.
The SRAMs are single-ported and read 218 ps after the edge in their typical
view. The kit has no write mask, so a write always covers the whole word. The kit's
behavioural models OR each write into the word and the 64x28 has none, so each
macro has a plain-write model of the project under ``models/``.

Occupancy
~~~~~~~~~

Each SRAM does one read or one write per cycle. The tables give the accesses
of each operation and the worst-case occupancy at the stated rates: one lookup
per cycle, misses (parked packets included) at a quarter of that, and results
at a quarter, with traffic spread over the banks by the hash. Each SRAM must
stay at or below 75%.

In a bank, lookups arrive at 0.25 per cycle and inserts at 0.0625 per cycle.
The worst case puts all inserts of the bank into one way.

==================================  ====================  ====================  ==================
operation                           tag SRAM, way w       result SRAM, way w    rate per bank
==================================  ====================  ====================  ==================
lookup or raw read                  1 read                1 read                0.25
lookup repeating the previous set   none                  none                  part of the above
insert into way w                   1 write               1 write               at most 0.0625
ECC write-back in way w             1 write if tag word   1 write if result     errors only
                                                          word
ECC clear of way w                  1 write               1 write               errors only
raw write                           1 write if tag word   1 write if result     configuration only
                                                          word
initialization walk                 1 write               1 write               no traffic
worst-case occupancy                31%                   31%
==================================  ====================  ====================  ==================

At the top, *m*, *p* and *u* are the rates of verdicts miss, parked and
untracked, with *m* + *p* + *u* at most 0.25. Results answer the packets sent
to the cores, so they return at *m* + *u*, which is also at most 0.25.
Allocation takes two nodes (the head and an empty tail) and parking one, and a
closed flow returns all the nodes it used.

=================================  ==========  ==========  ============  ============  ============
operation                          pending     node store  free list     rare-port     scan
                                   table                                 counters      detector
=================================  ==========  ==========  ============  ============  ============
miss read (each bank miss)         1 read
allocation (verdict miss)          1 write     1 write     1/2 read
park (verdict parked)              1 write     1 write     1/4 read
filter update (miss, untracked)                                          1 read,       1 read,
                                                                         1 write       1 write
result                             1 read      1 read                    1 read        1 read
release of a parked packet                     1 read      1/4 write
release of a first packet                                  1/4 write
flow leaves the closing table                              1/4 write
worst-case occupancy               75%         50%         25%           75%           75%
=================================  ==========  ==========  ============  ============  ============

Summed over the operations, the pending table is occupied 3\ *m* + 2\ *p* +
2\ *u*, the node store 2\ *m* + 2\ *p* + *u*, the free list (2\ *m* + *p*)/2
and each filter SRAM 3 (*m* + *u*). The worst case is each miss allocating a
new flow (*m* = 0.25). The pending table, the rare-port counters and the scan
detector then sit at the limit of 75%. A miss read has a fixed slot, and
writes and result reads share the other cycles. Beyond the stated rates,
the reserves lower ``hdr_ready``, ``res_ready`` falls, and filter updates are
dropped and counted.

When all lookups and inserts go to one bank through different sets, each
SRAM of that bank is read in each cycle that takes a descriptor. A queued
write then drains only when ``ins_wait`` pulses after it has waited 8 cycles
and ``hdr_ready`` falls for one cycle, which gives all banks a cycle without a
read. Each insert therefore costs one lookup slot. With inserts at a quarter of
the lookups, the slice takes 0.8 lookups per cycle and the bank's SRAMs are
fully occupied. A single flow at line rate sends all its lookups to one set. Only
the first lookup after each write to that set reads the SRAMs, so the bank's
SRAMs are nearly idle.

Clocking
--------

The slice has one clock, ``clk``, at 943 ps (1/1.06 GHz is 943.4 ps). There is
no other clock and no crossing. Setup is signed off at SS (0.63 V, 100 C) and
hold at FF, each with 5% OCV. Uncertainty is 28 ps for setup and 8 ps for hold
in every mode.

======  ==========  ==============================================================
mode    ``clk``     case analysis
======  ==========  ==============================================================
func    943 ps      ``test_mode`` 0, ``test_scan_en`` 0, ``test_bist_en`` 0
bist    943 ps      ``test_mode`` 0, ``test_scan_en`` 0, ``test_bist_en`` 1
shift   5 ns        ``test_mode`` 1, ``test_scan_en`` free
======  ==========  ==============================================================

Shift mode leaves ``test_scan_en`` free, so that it times the shift paths,
the capture paths and the switch between them at 5 ns. Capture includes the
paths that exist only while ``test_mode`` is high, such as the collar observe
flops' inputs, which the other two modes never clock. The scan enable's own
paths to the flops and clock gates are timed there too.

The SRAMs have a typical view only. Their delays are derated by 10%, so
the access of 218 ps is timed as 240 ps at SS (an estimate). The read path is
then 240 ps of access, about 40 ps of wire to the capture flop, its setup and
the uncertainty, well inside the period.

Each gated register group (the collars' observe flops, and wide enabled groups
such as queue entries and the capture flops) uses ``frc_clock_gate`` around the
kit's ``ICGx1_ASAP7_75t_L``, with its test enable tied to ``test_scan_en``.
While ``test_scan_en`` is high, every gated flop is therefore clocked. The
collar observe flops are enabled by ``test_mode``, so they do not toggle in
functional mode.

Budgets
-------

Port budgets
~~~~~~~~~~~~

The external delays count from the mean clock arrival at the port registers.
What is left inside the slice is the period less the external delay and the
setup uncertainty. Inputs then lose the flop setup (about 10 ps at SS), and
both directions lose 5% OCV on the remaining path (20 to 25 ps). The figures
of the last column are estimates.

=======================================================  ===  ==============  ===========  ================
ports                                                    dir  external delay  inside       after setup and
                                                                              the slice    OCV (estimate)
=======================================================  ===  ==============  ===========  ================
``hdr_valid``, ``hdr_data``, ``rel_ready``               in   380 ps          535 ps       about 500 ps
``hdr_ready``, ``vrd_*``, ``rel_valid``, ``rel_data``    out  420 ps          495 ps       about 470 ps
``res_valid``, ``res_data``, ``mis_ready``               in   510 ps          405 ps       about 375 ps
``mis_valid``, ``mis_data``, ``res_ready``               out  510 ps          405 ps       about 385 ps
``test_*`` inputs, ``rst_n``                             in   470 ps          445 ps       about 415 ps
``test_*`` outputs                                       out  470 ps          445 ps       about 420 ps
=======================================================  ===  ==============  ===========  ================

Each port is driven by ``BUFx4_ASAP7_75t_L`` and each output sees 5 fF. The
budgets hold in all three modes. The header bus needs about 215 um of buffered
wire from the west edge to the spine, which must fit in the 500 ps.

Bank budgets
~~~~~~~~~~~~

All bank ports are registered inside the bank within about 15 um of the pin.
The bank's input and output delays are 60% of the period, 566 ps, which the
top uses for its register, wire and buffers to or from the pin. The bank keeps
943 - 566 - 28 = 349 ps for each path between a pin and its register. Flat
timing checks the sum across the boundary.

Every input group of the bank has a minimum input delay of 15 ps from the
mean clock arrival at the bank's registers, in every mode. The bank's hold
repair therefore assumes that an input changes no earlier than 15 ps after
that mean arrival, and the top must deliver it no earlier. Flat timing of
release 1.5 at FF in func gave the earliest arrival of each group at the
pins of the four banks (release run 7):

==========  ========  =============
group       1.06 GHz  1.2 GHz grade
==========  ========  =============
lookup      40.4 ps   27.5 ps
bist        35.8 ps   38.3 ps
insert      46.0 ps   46.2 ps
test        49.5 ps   60.4 ps
clear       56.1 ps   68.8 ps
reset       129.1 ps  58.3 ps
==========  ========  =============

The earliest input arrives 35.8 ps after the bank's mean clock at 1.06 GHz
and 27.5 ps at 1.2 GHz, so the budget of 15 ps keeps at least 12.5 ps of it
in hand for the top's clock tree and placement to move. Flat timing reports the earliest
arrival of each group at each bank in every hold session and fails where
one comes before 15 ps.

One path runs from a bank register straight to an SRAM pin at the top. The
response of cycle 7 enables the pending-table read sampled at edge 8, so the
top's 566 ps must cover the wire from the bank pin to the SRAM's enable and
its setup.

The hash reaches the banks through one register for each pair of banks. The
lookup pins sit at the middle of each bank's edge, so a pair register at the
spine's edge between the two banks of a side reaches both with about 60 um of
wire. One register for all four banks would drive a net of at least 200 um.

Hold repair
~~~~~~~~~~~

Hold is repaired once, on the extracted routes after detailed routing, with
the slow, typical and fast corners loaded, in one round for each mode (func,
bist and shift at the slice, func and shift in the bank, whose BIST
constraints are its functional ones). The stages before leave hold alone.
Only ends whose hold slack is under a margin of 5 ps get cells, and only up
to that margin, on top of the 8 ps hold uncertainty that the constraints
carry. Release 1.0 repaired after the clock tree, after global routing and
after detailed routing, each time to 10 ps and padding every end that met
hold narrowly, so most repaired paths ended 20 to 50 ps above the required
time.

The margin covers the difference between the router's extraction, on which
the repair times hold, and sign-off's. On the bank of the run hold recovery
1 (run 9, repaired to 3 ps), the two read the 3,851 functional ends under
20 ps at FF between 4.86 ps worse and 3.92 ps better at sign-off, 0.48 ps
worse on average, and one end in a thousand was more than 4.12 ps worse.
Sign-off read the worst end at +0.47 ps. On the slice of run 11, the two
read the 5,033 functional ends under 20 ps (register, SRAM and bank inputs)
between 4.10 ps worse and 4.15 ps better at sign-off, 0.51 ps worse on
average, the SRAM inputs worst (slice hold spread 1). The margin of 5 ps
covers the worst of these differences at both levels.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply, shared between the levels because a bank's
drop adds to the top's drop at the bank's M6 supply pins. The top's grid
carries the current of the four banks and the spine from the M9 bumps down to
M7, so it takes the larger share. Each 256x128 macro counts 2 mW and each
smaller macro 1 mW.

=====  =====  ============  ====================================
level  share  at 0.7 V      SRAM power
=====  =====  ============  ====================================
top    2.4%   16.8 mV       2 + 3 x 1 + 1 = 6 mW
bank   0.6%   4.2 mV        4 x 2 + 4 x 1 = 12 mW, 48 mW for four
slice  3.0%   21.0 mV       54 mW
=====  =====  ============  ====================================

Cells and flavours
~~~~~~~~~~~~~~~~~~

LVT is the base flavour. At most 32% of the cells of each level may be SLVT.
The cell ceilings of 50,000 for the bank and 34,000 for the top are twice the
planned counts.

Outline
~~~~~~~

The bank is sized for a utilization of 56%, counted as cells, taps and SRAMs
over the core. The cell area is a first estimate at about 0.14 um2 per cell,
to be replaced by the synthesized count.

==================================  ====================================  ==============
item                                bank                                  top
==================================  ====================================  ==============
``fakeram_256x128`` (16.72 x 84.0)  4 x 1,404.5 = 5,617.9 um2             1,404.5 um2
``fakeram_256x64`` (16.72 x 42.0)   4 x 702.2 = 2,809.0 um2
``fakeram7_256x32`` (8.36 x 42.0)                                         3 x 351.1 = 1,053.4 um2
``fakeram7_64x28`` (14.63 x 6.0)                                          87.8 um2
standard cells (estimate)           25,000 x 0.14 = 3,500 um2             17,000 x 0.14 = 2,380 um2
taps (estimate)                     about 140 um2
total                               about 12,070 um2                      about 4,930 um2
core at 56%                         about 21,550 um2
==================================  ====================================  ==============

The die is a 2:1 rectangle. From west to east it holds a 5 um margin, a
bank, a 10 um channel, the 40 um spine, a 10 um channel, a bank and a 5 um
margin. From south to north it holds the margin, a bank, the 10 um channel
between the two banks of a side, a bank and the margin. With a bank of *w* by *h* and
*w h* = 21,550 um2, the 2:1 rule gives 2 *w* + 70 = 2 (2 *h* + 20), so *h* is
about 107.6 um and *w* about 200.2 um. The die is then about 471 x 235 um.
All of these sizes are estimates, and the outline is fixed at RTL freeze from
the first synthesized counts.

The spine offers about 40 x 225 um, 9,000 um2, for the top's 4,930 um2, and
the channels take the buffers of the long buses.

Frozen outline
~~~~~~~~~~~~~~

The outline was fixed at RTL freeze from the synthesized counts and the
routed bank, and sized again for release 1.1 once hold was repaired only on
the extracted routes. The bank's floorplan sizes its core from the scan
netlist's cell area, grown by 9.9% for the clock tree, hold buffers and
repairs (3,855.0 um2 in the scan netlist, 4,236.9 um2 routed in the run hold
recovery 1; release 1.0 grew by 18.3%), the taps and the SRAMs, at 56%. Its
width holds a 14 um west strip, three 30 um pin channels and six SRAM
columns, and its height follows, rounded to the 2.16 um grid of the SRAMs'
north edge. The slice's height is two banks and a channel of at most 10 um
on the row grid, and its width is twice that.

=========  ========  ======================  ============  ===============================
level      release   outline (um)            die (um2)     channels and spine
=========  ========  ======================  ============  ===============================
bank       1.0       204.336 x 114.480       23,392.4
bank       1.1       204.336 x 112.320       22,951.0
slice      1.0       477.900 x 238.950       114,194.2     channels 9.936 um, spine 69.228 um
slice      1.1       469.260 x 234.630       110,102.5     channels 9.984 um, spine 60.588 um
=========  ========  ======================  ============  ===============================

The banks stand flush with the die's edges, so there is no margin, and the
spine is wider than the 40 um estimate because the bank came out taller than
estimated while the 2:1 rule fixes the slice's width from its height.

Floorplan
---------

=====================================  ===========================================================
object                                 placement
=====================================  ===========================================================
spine                                  top logic, 40 um wide, through the middle from south to north
banks 0 and 2                          west of the spine, bank 0 north, mirrored (MY), pins on
                                       their east edge
banks 1 and 3                          east of the spine, bank 1 north, R0, pins on their west edge
``hdr_`` pins                          west edge at the mouth of the western channel, M4 and M6
``vrd_``, ``rel_`` pins                east edge at the mouth of the eastern channel, M4 and M6
``mis_``, ``res_`` pins                north edge over the spine, M5 and M7
``test_``, ``clk``, ``rst_n`` pins     south edge over the spine, M5 and M7
pending table, node store, free list   north half of the spine, near the core ports
rare-port counters, scan detector      south half of the spine
descriptor register, hash              spine, at the end of the western channel
pair lookup registers                  spine's west and east edges, between the two banks of a side
=====================================  ===========================================================

The western channel carries the header bus from the west edge to the spine,
and the eastern channel the verdict and release buses to the east edge. Above
a bank the top can use only M7, which runs north to south, so nothing crosses
a bank from west to east.

Pins are planned at a spacing of two tracks, 0.096 um on M4 and M5 and
0.128 um on M6 and M7. The 10 um mouth of a channel then offers 182 places on
M4 and M6. That is enough for the 162 header pins but not for the 195 verdict
and release pins. The slice's pins are therefore placed one track apart, 0.048 um on
M4 and 0.064 um on M6, and the 9.984 um mouth of release 1.1 offers 208 places
on M4 and 156 on M6 for the 195 verdict and release pins. The
324 core port pins over the spine have about 1,100 places on M5 and M7 at
two tracks, and a bank's 430 pins have 2,047 places on M4 and M6 along its
112.32 um edge.

Inside a bank (shown in R0, pins on the west edge), the SRAMs are placed R0 or
MY flush with the north edge. A macro's pins are on its left edge on M4, and
a facing pair turns the pin edges of two SRAMs towards a logic channel between
them.

======================  =====================================================================
from the pin edge       contents
======================  =====================================================================
pin registers           within about 15 um of the pins, with the pseudo-LRU flops, result
                        select and correction
result pair             two stacks of two result SRAMs, facing across a logic channel
tag pair                tag SRAMs of ways 0 and 1, facing across a logic channel
tag pair                tag SRAMs of ways 2 and 3, facing across a logic channel
======================  =====================================================================

The capture flops, collars, syndrome and compare logic of each pair sit in its
channel. The hit and way travel back toward the pins, where the result is
selected and corrected. Six SRAM columns take 100.3 um of the 200 um width.
The other 100 um hold the pin region, the three logic channels and the gaps
between pairs (an estimate). The rows south of the SRAMs are about 24 um high.
They must be at least 14 um high so that they hold taps.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

=====  ===============  ============================================================================
level  signal layers    power grid
=====  ===============  ============================================================================
bank   M2 to M6         M1 and M2 rails, M5 and M6 straps, M5 straps over each SRAM's M4 supply
                        pins, supply pins on M6
top    M2 to M7         M1 and M2 rails and M5 and M6 straps in the spine and channels, M7 straps
                        over everything joined to the banks' M6 pins, M8 and M9 mesh fed from
                        bumps on M9
=====  ===============  ============================================================================

M8 and M9 carry power only.

Speed grade 1.2 GHz
-------------------

The slice is also built as a faster bin at 833 ps (1.2 GHz). The bank is
built from the same RTL as release 1.2 and the slice from the same RTL with
ECO 1, on the same die, pins, layers, corners, OCV, uncertainty and modes.
Only the period, the port budgets, the cell flavours and the SRAM power of
the static drop differ from the 1.06 GHz grade, which is kept as released.
The grade is a setting of the one flow (``GRADE=1200``), and its levels are
signed off as ``frc_bank_1200`` and ``frc_slice_1200``.

======  ==========  ==========
mode    1.06 GHz    1.2 GHz
======  ==========  ==========
func    943 ps      833 ps
bist    943 ps      833 ps
shift   5 ns        5 ns
======  ==========  ==========

Port budgets at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~

The parser and the egress sit beside the slice and their logic runs from the
same clock, so their share of the cycle scales with the period: 380 ps and
420 ps become 380 x 833 / 943 = 335.7 ps and 420 x 833 / 943 = 371.0 ps,
rounded up to 336 ps and 372 ps. The cores sit across the die. Their 510 ps
is the parser's 380 ps plus 130 ps of crossing the die, which does not
scale, so the grade gives them 336 + 130 = 466 ps. Scaled whole, 510 ps would
have become 451 ps and left the slice 15 ps that it does not have. The reset
and test controllers are not part of the functional clock's grade, and keep
470 ps in every mode.

=======================================================  ====  ==============  ==============  ==========
ports                                                    dir   1.06 GHz        1.2 GHz         inside the
                                                                                               slice
=======================================================  ====  ==============  ==============  ==========
``hdr_valid``, ``hdr_data``, ``rel_ready``               in    380 ps          336 ps          469 ps
``hdr_ready``, ``vrd_*``, ``rel_valid``, ``rel_data``    out   420 ps          372 ps          433 ps
``res_valid``, ``res_data``, ``mis_ready``               in    510 ps          466 ps          339 ps
``mis_valid``, ``mis_data``, ``res_ready``               out   510 ps          466 ps          339 ps
``test_mode``, ``test_scan_en``, ``test_bist_en``,       in    470 ps          470 ps          335 ps
``rst_n``
``test_bist_done``, ``test_bist_fail``                   out   470 ps          470 ps          335 ps
``test_scan_in*``, ``test_scan_out*``                    both  470 ps          470 ps in       4,502 ps
                                                                               shift, 83 ps    in shift
                                                                               in func and
                                                                               bist
=======================================================  ====  ==============  ==============  ==========

The last column is the period less the external delay and the 28 ps of setup
uncertainty. Scan data moves only in shift, where the tester samples it at
5 ns. In func and bist no receiver samples it, and the scan ports keep a
nominal 10% of the period outside, 83 ps. Their paths (a functional
register drives each scan output) then stay bounded without an exception,
and no SLVT cell is spent on a budget that no receiver needs at speed. At
1.06 GHz the scan ports keep 470 ps in every mode, as released.

The bank keeps 60% of the period outside, 500 ps at 833 ps, and 833 - 500 -
28 = 305 ps for each path between a pin and its register. The minimum input
delay of 15 ps after the mean clock stays. The grade's earliest arrivals at
FF are given in section Bank budgets.

Flavours and hold
~~~~~~~~~~~~~~~~~

SLVT cells are the grade's lever. Synthesis and every repair may use them,
up to 32% of each level's cells, with LVT listed first so that the tap and
tie cells stay LVT. The final layout checks report each level's share.

Hold is repaired as at 1.06 GHz, once on the extracted routes. The margin
covers the difference between the router's extraction and sign-off's on the
grade's own layouts, measured at FF in func on every end under 20 ps (grade
1200 run 1). The bank's ends read between 4.43 ps worse and 6.93 ps better
at sign-off, so its margin stays 5 ps. The slice's read between 7.29 ps
worse and 9.80 ps better (0.1% of ends more than 4.89 ps worse), so its
margin is 8 ps.

The reset input ``rst_n`` has no hold cell on its trunk. A branch that needs
hold gets its own cell from the routed repair, sized to the margin above,
so that the header's path from ``rst_n`` to ``u_header.hdr_ready``, which
keeps 470 ps outside, is not delayed by it.

Static IR drop at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM figures scale with frequency and are rounded up: 2.27 mW per
256x128 macro and 1.14 mW per smaller one. The shares of the drop stay.

=====  =====  ============  ==================================================
level  share  at 0.7 V      SRAM power
=====  =====  ============  ==================================================
top    2.4%   16.8 mV       2.27 + 3 x 1.14 + 1.14 = 6.83 mW
bank   0.6%   4.2 mV        4 x 2.27 + 4 x 1.14 = 13.64 mW, 54.56 mW for four
slice  3.0%   21.0 mV       61.39 mW
=====  =====  ============  ==================================================

Measured figures
----------------

The synthesized cell counts, utilization, placed and routed timing, IR drop
and BIST cycle count are recorded in the project's run records, not here.
This document keeps the estimates from which the outline and the budgets were
derived.
