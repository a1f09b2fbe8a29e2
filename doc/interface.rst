Lobito-FRC slice interface
==========================

The slice (``frc_slice``) takes one parsed-header descriptor per cycle, looks
its flow up in four banks (``frc_bank``) and returns one verdict per
descriptor, 11 cycles after acceptance. Misses go to the packet-processing
cores, results come back from them, and packets parked behind a pending miss
leave on the release port once the result is known. Everything here is
observable at the slice's ports, except the bank partition's own ports, which
are given at the end for integration.

All ports are synchronous to the rising edge of ``clk``. A transfer on a
valid/ready port happens at an edge at which valid and ready are both high.
Once a sender raises valid it keeps valid and data stable until the transfer.
Edges are numbered from the edge at which a descriptor is accepted (edge 0),
and a register "of cycle *n*" is loaded at edge *n*. The verdict register is
of cycle 11: ``vrd_valid`` is high right after edge 11, and the receiver takes
the verdict at edge 12. This is the verdict latency of 11 cycles.

Ports
-----

========================  =====  ===========================================================
port                      dir    function
========================  =====  ===========================================================
``clk``                   in     the only clock, 943 ps
``rst_n``                 in     reset, active low, synchronous to ``clk``
``hdr_valid``             in     descriptor valid
``hdr_data[159:0]``       in     header descriptor or configuration packet
``hdr_ready``             out    slice takes a descriptor at this edge if ``hdr_valid``
``vrd_valid``             out    verdict valid, one cycle per verdict, no ready
``vrd_data[95:0]``        out    verdict
``rel_valid``             out    released packet valid
``rel_data[95:0]``        out    released packet
``rel_ready``             in     egress takes the released packet
``mis_valid``             out    miss for the cores valid
``mis_data[127:0]``       out    miss
``mis_ready``             in     cores take the miss
``res_valid``             in     result from the cores valid
``res_data[191:0]``       in     result
``res_ready``             out    slice takes the result
``test_mode``             in     scan test mode
``test_scan_en``          in     scan shift enable
``test_scan_in[49:0]``    in     scan chain inputs
``test_scan_out[49:0]``   out    scan chain outputs
``test_bist_en``          in     memory BIST enable
``test_bist_done``        out    BIST sequence complete
``test_bist_fail``        out    at least one SRAM failed BIST
========================  =====  ===========================================================

Scan chain ``test_scan_in[10*b+j]`` runs through a short segment of top-level
flops and then through chain ``j`` of bank ``b`` (``b`` 0 to 3, ``j`` 0 to 9),
and ``test_scan_in[49:40]`` run through the top level only. No chain holds
more than 600 flops, and every flop inverts the shifted data once. Until the chains are stitched
in layout, ``test_scan_out`` is driven low.

Messages
--------

Fields are listed from the most significant bit.

Header descriptor, 160 bits:

============  ===========  ==================================
field         bits         use
============  ===========  ==================================
``src_ip``    159:128      5-tuple
``dst_ip``    127:96       5-tuple
``src_port``  95:80        5-tuple
``dst_port``  79:64        5-tuple
``protocol``  63:56        5-tuple
``length``    55:40        not used by the slice
``type``      39:24        ``16'h88B5`` marks a configuration packet
``handle``    23:0         packet handle
============  ===========  ==================================

The 5-tuple is ``hdr_data[159:56]``, 104 bits, called the tuple below.

Miss, 128 bits: tuple ``[127:24]``, ``handle`` ``[23:0]``.

Result, 192 bits: tuple ``[191:88]``, result ``[87:32]`` (56 bits), class
``[31:24]``, ``handle`` ``[23:0]``. The handle is that of the packet whose miss
the result answers. The cores return exactly one result for each miss
message. A second result for the same miss is released alone, untracked, and
is a duplicate in the cases that section Results and release defines.

Verdict, 96 bits: ``handle`` ``[95:72]``, result ``[71:16]``, class
``[15:8]``, code ``[7:0]``. Result and class are zero unless the code is hit
or a configuration response.

Released packet, 96 bits: ``handle`` ``[95:72]``, result ``[71:16]``, class
``[15:8]``, status ``[7:0]``.

Verdict codes
~~~~~~~~~~~~~

=========  ==============  ============================================================
code       name            meaning
=========  ==============  ============================================================
``8'h01``  hit             the flow is cached; result and class are the cached ones
``8'h02``  miss            sent to the cores; a pending entry now tracks the flow
``8'h03``  parked          parked behind the flow's tracked miss, released later
``8'h04``  untracked       sent to the cores without a pending entry
``8'h05``  config          configuration packet done; result holds the read data
``8'h06``  config error    unknown opcode or address; nothing was changed
=========  ==============  ============================================================

A descriptor with code miss or untracked appears on ``mis_`` exactly once, in
acceptance order with the other misses. Parked and hit descriptors never do.

Release status
~~~~~~~~~~~~~~

=========  =========================  ==========================================================
status     name                       meaning
=========  =========================  ==========================================================
``8'h01``  cached                     tracked flow; the result was inserted into its bank
``8'h02``  untracked                  a result that matched no tracked flow, released alone
``8'h11``  rejected, name resolution  tracked flow; not inserted, source or destination port 53,
                                      5353 or 5355 (DNS filter; ports 5353 and 5355 from
                                      release 1.2 on)
``8'h12``  rejected, deny             tracked flow; not inserted, a deny-list entry matched
``8'h13``  rejected, rare             tracked flow; not inserted, rare destination port
``8'h14``  rejected, scan             tracked flow; not inserted, source flagged as a scanner
=========  =========================  ==========================================================

Every released packet carries the result and class of the result that
released it.

Lookup
------

The tuple is hashed by CRC-32 with the polynomial ``32'h04C11DB7``, initial
value ``32'hFFFFFFFF``, no reflection and no final inversion, taking tuple bit
103 first. Bank is ``crc[1:0]``, set is ``crc[9:2]`` and the pending-table
index is ``crc[17:10]``.

Each bank holds ``WAYS`` ways (4) of 256 sets. A lookup hits when an
undamaged way of the set, or a queued insert of the bank, holds the tuple. A
way whose tag or result word has an uncorrectable error never matches, and a
write that clears it is queued. A correctable error is corrected in the
lookup and the corrected word is written back. A lookup queues at most one
such write, for the lowest-numbered way with an error. Neither write is queued
when the bank holds a queued write to the same set, has written the set since
the lookup read it, or has no room left in its queue; the next lookup of the
set then detects the error again.
A write that reaches the queue in the same cycle is queued behind it.

A lookup that misses reads the pending table at its index:

* no valid entry: the entry is allocated and the verdict is miss;
* a valid entry with the same tuple, not closing: the packet is parked at the
  tail of the flow's queue, verdict parked;
* a valid entry with the same tuple, closing, and the lookup accepted before
  the flow's decision cycle (below): parked, and released by the running walk;
* a closing entry with the same tuple and the lookup accepted at or after the
  decision cycle: untracked;
* a valid entry with another tuple: untracked.

A flow therefore has at most one tracked miss at a time.

Replacement
~~~~~~~~~~~

Each set has a tree pseudo-LRU of ``WAYS-1`` bits. The root bit chooses
between the lower half of the ways and the upper half. With four ways the
lower half is ways 0 and 1 and the upper half ways 2 and 3, and bit 1 then
chooses between ways 0 and 1 and bit 2 between ways 2 and 3. With other values
of ``WAYS``, each bit splits its *n* ways into a lower part of ceil(*n*/2)
ways and an upper part of the rest, and the bits are numbered depth first, a
bit's lower part before its upper part (with six ways, bit 0 splits ways 0 to
2 from 3 to 5, bit 1 splits 0 and 1 from 2, bit 2 splits 0 from 1, bit 3
splits 3 and 4 from 5, and bit 4 splits 3 from 4). A bit of 1 points to the
upper part. An insert takes the way that the bits point to, and both an
insert and a hit (in an SRAM way or in a queued insert) set every bit on the
way's path to point away from it. A hit updates the bits at edge 7 of its
lookup, and an insert that chooses its way in that same cycle already sees
the update. The initialization walk clears every bit, so four inserts into an
empty set fill ways 0, 2, 1 and 3 in that order.

Results and release
-------------------

A result is tracked when its tuple matches a valid pending entry that is not
closing, its handle equals the handle of that entry's first packet, and no
earlier result with the same tuple and handle is still in the result path on
its way to its decision. Any other result is released alone with status
untracked. It is never inserted, is not checked by the allocation filters,
and leaves the pending entry, the closing table and the flow's parked packets
untouched.

A result is a duplicate when its tuple and handle equal those of a flow that
is closing, whose first result was already tracked, or those of a tracked
result still in the result path. A duplicate is handled exactly like any
other untracked result, and a flow therefore never occupies two ways. It is
counted in ``CNT_DUPLICATES``, and ``CNT_RESULTS`` counts it as a result
accepted. A result that arrives after the flow's pending entry has been freed
matches no valid entry. It is untracked as before and is not a duplicate.

The match is taken when the result reads the pending table. A result accepted
at edge *e* is a duplicate if its flow leaves the closing table at edge
*e* + 3 or later, and is never one if the flow left at edge *e* + 2 or
earlier. A pending-table read delayed by lookups that miss, or by queued
pending-table writes, moves the first bound later by the delay.

A tracked result is checked by the allocation filters, in this order: DNS,
deny list, rare destination port, scan detector. If it passes, it is inserted
into the bank that its tuple hashes to, and its flow is released with status
cached; otherwise with the status of the first filter that rejected it. The
flow then enters the closing table (4 entries). The decision cycle of the flow
is the edge at which the slice loads its insert register for the bank, or,
for a rejected flow, the edge at which it registers the rejection. Every
lookup accepted at or after the decision cycle sees the insert.

A packet parked at the same edge as its flow's tracked result joins the
queue that the closing table then walks: the closing entry takes the tail
that the park wrote.

The release engine releases the flow's first packet, then its parked packets
in acceptance order, one every two cycles at most. It serves the oldest
closing flow that has a packet to release. A flow leaves the closing table,
and its pending entry is freed, once its queue is empty and every lookup
accepted before its decision cycle has passed the pending table (10 cycles
after the decision cycle). ``res_ready`` is low while the closing table is
full.

Ordering rules
--------------

1. Every accepted descriptor gets exactly one verdict, in acceptance order,
   from the verdict register of cycle 11.
2. Every packet with verdict miss, parked or untracked leaves the release port
   exactly once, unless BIST or reset ends the traffic first. Packets with
   verdict untracked leave when their own result returns.
3. Released packets of one tracked flow leave in acceptance order. A hit can
   overtake packets of its flow that are still queued for release, and
   untracked packets leave in the order of their results.
4. A set never holds two valid ways with the same tuple.
5. A pending entry is freed only after its queue is empty and no lookup that
   missed before its insert or rejection can still reach the pending table.

Where requests meet
~~~~~~~~~~~~~~~~~~~

===========================================  ======================================================================
requests                                     outcome
===========================================  ======================================================================
lookup and insert on one set                 a lookup accepted at or after the decision cycle sees the insert; an
                                             earlier one may hit or miss, and a miss of the flow is parked in the
                                             closing queue
two lookups of one set, back to back         the second reuses the words read for the first if no write to the set
                                             came between; its outcome is the same as with a read
park and result on one flow                  a packet accepted before the decision cycle is parked and released by
                                             the walk, after all packets accepted before it
result for a flow held by another tuple      released alone, untracked
result echoing a handle other than the head  released alone, untracked; the pending entry is untouched
two results of one flow                      only the first one echoing the head handle is tracked; a later one
                                             with the same tuple and handle is a duplicate, released alone
                                             untracked and counted, until the flow leaves the closing table
configuration write among traffic            takes effect for descriptors accepted after the configuration packet
                                             and for results accepted 10 or more cycles after it; an earlier result
                                             may see either setting
configuration read of a counter              counts exactly the events of descriptors accepted before the packet;
                                             events of results in flight may or may not be counted
filter update and filter read on one word    the order is free; an update that finds its queue full is dropped and
                                             counted
pending-table write buffer and miss read     a miss read sees every pending-table write decided before it
raw write among traffic                      posted; order with lookups and inserts of the same set is free
BIST entry (``test_bist_en`` rises)          traffic ends: see BIST
reset                                        traffic ends: see Reset
===========================================  ======================================================================

Ready and throughput
--------------------

``hdr_ready`` is high when the slice can take a descriptor. It is low

* while ``rst_n`` is low, while any stage of the reset pipeline is active,
  and until the initialization walk has finished;
* while ``test_bist_en`` is high, and during the walk that follows BIST;
* when a reserve runs short: every descriptor holds an entry of the
  descriptor store (its tuple and handle) from acceptance until its verdict,
  or for a miss or untracked packet until its miss is loaded into the ``mis_``
  register and its pending-table write is done, and two free nodes until its
  lookup is known to hit or its decision;
* for one cycle when a bank's oldest queued write has waited 8 cycles, so
  that every bank gets a cycle without a read.

With ``mis_ready`` and ``rel_ready`` high, the slice takes a descriptor every
cycle while no 4 consecutive descriptors hold more than one lookup that misses
in its bank (verdict miss, parked or untracked), no 4 consecutive cycles bring
more than one result, and no bank takes 8 lookups in a row while it holds a
queued write. Such a run lowers ``hdr_ready`` for one cycle, unless one of its
lookups repeats the set of the one before it and the queued write is to
another set. The rate holds in any phase of the results against the misses,
and the pending table's port is then busy 3 cycles in 4. The limit applies to
every window of 4 and not only to the average, because a miss takes the port
for its read and again for its write, and a write that waits for the port
holds its entry of the descriptor store. When every lookup and insert goes to
one bank through different sets, each insert costs one lookup slot.

A burst of up to 7 misses in a row after a quieter stretch is absorbed. An
eighth lowers ``hdr_ready`` for 2 cycles at the end of the burst, and each
further miss adds about one cycle, so a long run of misses is taken at one
every two cycles. Random misses at an average of a quarter sometimes put 7
or 8 misses into 12 descriptors, which costs 2 or 3 cycles in the same way.

``res_ready`` is low during reset, initialization and BIST, while the closing
table is full and while the result path is busy. A burst of results waits at
``res_`` and lowers nothing else. The result path reads the pending table in
cycles that miss reads and queued writes leave free, so it takes at least one
result every 4 cycles when the SRAMs are not saturated. Misses that come 6 or
more at a time take too many of those cycles, even at an average of a
quarter. Results then fall behind and their flows keep their nodes, and once
the node reserve runs short ``hdr_ready`` falls until the misses slow to the
rate at which results are taken. Nothing is lost in any of these cases.

Configuration packets
---------------------

A descriptor whose ``type`` is ``16'h88B5`` is a configuration packet. It is
accepted like any descriptor and answered by its verdict, 11 cycles later.

==============  ===========  ==============================================
field           bits         use
==============  ===========  ==============================================
opcode          159:152      ``8'h01`` read, ``8'h02`` write
address         143:128      register address
write data      127:72       56 bits
``type``        39:24        ``16'h88B5``
``handle``      23:0         echoed in the verdict
==============  ===========  ==============================================

Other bits are ignored. A read returns the register in the verdict's result
field, zero-extended. A write returns zero. Writes to a read-only register and
reads of a write-only register answer config error.

Registers
~~~~~~~~~

============  ====================  ====  =============================================================
address       name                  use   contents and reset value
============  ====================  ====  =============================================================
``16'h0000``  ``ID``                R     ``56'h00000046524301``
``16'h0001``  ``STATUS``            R     bit 0 walk done, bit 1 BIST done, bit 2 BIST fail, bits 24:16
                                          free nodes not reserved (256 when idle)
``16'h0002``  ``BIST_RESULT``       R     bit *i* is 1 when SRAM *i* failed; bit 37 done; reset 0
``16'h0003``  ``FILTER_CTRL``       RW    bit 0 DNS (ports 53, 5353, 5355), bit 1 deny list, bit 2 rare port, bit 3 scan
                                          detector enable; reset ``4'b0011``
``16'h0004``  ``RARE_CFG``          RW    bits 15:0 window length in misses (reset 512), bits 27:16
                                          threshold (reset 2)
``16'h0005``  ``SCAN_CFG``          RW    bits 7:0 threshold (reset 16)
``16'h0008``  ``DENY_0`` to         RW    bit 17 valid, bit 16 port kind (0 destination, 1 source),
to ``000F``   ``DENY_7``                  bits 15:0 port; reset: destination 1433, source 6000, source
                                          1434, source 3306, then four invalid entries
``16'h0010``  ``CNT_LOOKUPS``       R     lookup descriptors accepted
``16'h0011``  ``CNT_HITS``          R     verdicts hit
``16'h0012``  ``CNT_MISSES``        R     verdicts miss
``16'h0013``  ``CNT_PARKED``        R     verdicts parked
``16'h0014``  ``CNT_UNTRACKED``     R     verdicts untracked
``16'h0015``  ``CNT_RESULTS``       R     results accepted
``16'h0016``  ``CNT_INSERTS``       R     tracked results inserted
``16'h0017``  ``CNT_REJECTS``       R     tracked results rejected by a filter
``16'h0018``  ``CNT_FILTER_DROPS``  R     filter updates dropped
``16'h0019``  ``CNT_ECC_CORR``      R     lookups that corrected a single-bit error
``16'h001A``  ``CNT_ECC_UNCORR``    R     lookups that found an uncorrectable error
``16'h001B``  ``CNT_CONFIG``        R     configuration packets accepted, this one included
``16'h001C``  ``CNT_DUPLICATES``    R     duplicate results, released untracked
``16'h001F``  ``CNT_CLEAR``         W     any write clears every counter; the clearing packet itself is
                                          not counted
``16'h0020``  ``RAW_ADDR``          RW    bits 7:0 set, bits 10:8 way, bit 11 kind (0 tag, 1 result),
                                          bits 13:12 bank; the way must be below ``WAYS``
``16'h0021``  ``RAW_DATA0``         RW    raw word bits 55:0
``16'h0022``  ``RAW_DATA1``         RW    raw word bits 111:56
``16'h0023``  ``RAW_DATA2``         RW    raw word bits 127:112, in bits 15:0
``16'h0024``  ``RAW_WRITE``         W     writes ``RAW_DATA`` (128 bits for a tag word, the low 64 for a
                                          result word) to the word ``RAW_ADDR`` names; a raw write is
                                          pending from the acceptance of the ``RAW_WRITE`` packet until
                                          the bank's queue takes the write, and meanwhile a write to
                                          ``RAW_ADDR``, ``RAW_DATA0`` to ``RAW_DATA2`` or ``RAW_WRITE``
                                          is answered config error and dropped
``16'h0028``  ``RAW_READ0``         R     raw word bits 55:0 of the word ``RAW_ADDR`` names
``16'h0029``  ``RAW_READ1``         R     raw word bits 111:56
``16'h002A``  ``RAW_READ2``         R     raw word bits 127:112
============  ====================  ====  =============================================================

Bits outside the listed fields read as zero, and writes to them are ignored.
Counters are 32 bits, wrap, and are cleared by reset. A raw write is posted:
it reaches the SRAM within 64 cycles when the bank's insert queue is not
backed up. A raw read returns the word as read in the packet's own lookup
slot, check bits included. A raw read neither corrects, writes back nor
counts an error. A result word reads as zero above bit 63. Raw access reaches
the 32 bank SRAMs only; the top's SRAMs are reached by BIST.

SRAM numbering, for ``BIST_RESULT``: bank *b* tag way *w* is ``2*WAYS*b + w``,
its result way *w* is ``2*WAYS*b + WAYS + w``, then the pending table, node
store, free list, rare-port counters and scan detector follow (32 to 36 with
four ways).

Memory words and check bits
---------------------------

Tag word, 128 bits: tuple ``[127:24]``, valid ``[23]``, class ``[22:15]``,
zero ``[14:8]``, check bits ``[7:0]``. Result word, 64 bits: result
``[63:8]``, check bits ``[7:0]``. An all-zero word is an invalid entry with
correct check bits.

Both words use a Hsiao SEC-DED code with 8 check bits. Data bit *i* is word
bit ``8+i``. The columns of the code are the 8-bit vectors of odd weight of 3
or more, in order of increasing weight and, within one weight, increasing
value: the 56 vectors of weight 3, then 56 of weight 5, then 8 of weight 7.
Data bit *i* uses column *i*; the result word uses the first 56. Check bit
*j* is the XOR of the data bits whose column has bit *j* set. The syndrome is
the stored check bits XOR the recomputed ones:

* zero: no error;
* odd weight and equal to a column or to a single bit: a correctable error in
  that data or check bit;
* anything else: uncorrectable.

Allocation filters
------------------

=================  ======================================================================================
filter             rejects a tracked result when
=================  ======================================================================================
DNS                its source or destination port is one of the name-resolution ports: 53 (DNS),
                   5353 (multicast DNS) or 5355 (LLMNR)
deny list          a valid entry matches its source or destination port, as the entry's kind says
rare port          its destination port group counted fewer than the threshold misses in the last
                   complete window
scan detector      its source group saw the threshold or more distinct destination groups in this window
=================  ======================================================================================

Release 1.1 and earlier reject on port 53 alone. From release 1.2 on, the DNS
filter rejects all three name-resolution ports; ``FILTER_CTRL`` bit 0 enables
it for all three, with its reset value unchanged, and the status stays
``8'h11``. The order of the filters, the counters and the register map are
unchanged.

The rare-port and scan-detector state is updated for each verdict miss or
untracked, through a queue of 4 updates; an update that finds the queue full
is dropped and counted. At or below the rates stated in section Ready and
throughput, no update is dropped. A window is ``RARE_CFG`` window length such
updates, dropped ones included, and both filters share it. A new window length
applies from the next update, counting the updates already in the window. A
window length of 0 acts as 1. The window number ``E`` is 8 bits, starts at
zero after every initialization walk, and wraps.

Rare-port counters (256 words of 32 bits), indexed by ``dst_port[15:8] ^
dst_port[7:0]``: window ``[31:24]``, current count ``[23:12]``, previous
count ``[11:0]``. An update in window ``E`` increments the current count if the
word's window is ``E``, moves the current count to the previous one and sets
the current count to 1 if the word's window is ``E-1``, and otherwise sets
previous to 0 and current to 1; it then sets the word's window to ``E``.
Counts saturate. The count of the last complete window is the previous count
if the word's window is ``E``, the current count if it is ``E-1``, and zero
otherwise.

Scan detector (64 words of 28 bits), indexed by ``src_ip[31:26] ^
src_ip[25:20] ^ src_ip[19:14] ^ src_ip[13:8] ^ src_ip[7:2] ^ {src_ip[1:0],
4'b0}``: window ``[27:20]``, destination group ``[19:8]``, distinct count
``[7:0]``. The destination group is ``dst_ip[31:20] ^ dst_ip[19:8] ^
{dst_ip[7:0], 4'b0}``. An update in window ``E`` sets the count to 1 and
stores the group if the word's window is not ``E``; otherwise, if the group
differs, it increments the count (saturating at 255) and stores the group. A
source is a scanner when the word's window is ``E`` and its count is at least
the threshold.

Reset
-----

``rst_n`` is registered by the top's reset pipeline, which drives each bank's
reset; each bank registers it again. Both ready flops are cleared from
``rst_n`` itself: if edge *e* first samples ``rst_n`` low, ``hdr_ready`` and
``res_ready`` are low after edge *e*, and they stay low while ``rst_n`` or a
stage of the pipeline is low and until the initialization walk ends.
``mis_valid`` and ``rel_valid`` are low after edge *e*, and ``vrd_valid``
after edge *e+1*. A transfer at edge *e* itself is dropped with the rest of
the traffic. Reset ends all traffic: packets in flight, parked packets and
pending results are dropped, counters and BIST results are cleared, and
configuration registers take their reset values. After the pipeline releases,
the initialization walk runs for 256 cycles: it clears every tag word, zeroes
the filter SRAMs and fills the free list. ``hdr_ready`` and ``res_ready`` rise
when it ends. A reset of one cycle has the same effect as a longer one.
``test_bist_en`` must be low when ``rst_n`` rises.

BIST
----

Raising ``test_bist_en`` ends all traffic. The port is registered, so if an
edge *e* first samples it high, ``hdr_ready`` and ``res_ready`` are low after
edge *e+1* and no transfer happens from edge *e+2* on. The pending state, closing table, miss FIFO, release engine, reserves
and the banks' insert queues are cleared, and packets in flight are dropped.
Counters and configuration registers keep their values.
Verdicts of descriptors already accepted, up to edge *e+1*, may or may not
appear, and results taken up to edge *e+1* are dropped. The BIST
controller then tests all SRAMs at once on raw words, check bits included:

=====  ==============================  ========
step   march element                   cycles
=====  ==============================  ========
1      up: write 0                     256
2      up: read 0, write 1             512
3      up: read 1, write 0             512
4      down: read 0, write 1           512
5      down: read 1, write 0           512
6      up: read 0                      256
7      up: write A                     256
8      up: read A, write B             512
9      up: read B                      256
=====  ==============================  ========

A has 1 in every odd bit and B in every even bit, counting from bit 0 of the
SRAM's data pins. The 64-word scan detector takes part only at addresses 0 to
63. A read that differs from the expected word sets the SRAM's sticky fail
bit. ``test_bist_done`` rises at the end, about 3,600 cycles after
``test_bist_en``, and ``test_bist_fail`` shows the OR of the fail bits; both
hold until the next BIST or reset. Lowering ``test_bist_en`` starts the
initialization walk, which keeps the BIST results; traffic resumes after it.
Lowering ``test_bist_en`` before ``test_bist_done`` rises abandons the test,
and ``test_bist_done``, ``test_bist_fail`` and ``BIST_RESULT`` read zero.

Bank partition ports
--------------------

Each bank is the partition ``frc_bank`` with the parameter ``WAYS``. Every
input is registered at the pins, and every output comes from a register. Bank
cycle numbers below are those of the lookup pipeline, counted from
acceptance at the slice.

=========================  =====  ==========================================================
port                       dir    function
=========================  =====  ==========================================================
``clk``, ``rst_n``         in     clock, and reset from the top's reset pipeline
``lkp_valid``              in     lookup, registered at the pins in cycle 2
``lkp_raw``                in     raw read of one word in place of a lookup
``lkp_set[7:0]``           in     set
``lkp_tuple[103:0]``       in     tuple
``lkp_way[2:0]``           in     raw read: way
``lkp_kind``               in     raw read: 0 tag word, 1 result word
``lkp_slice[1:0]``         in     raw read: bits 55:0, 111:56 or 127:112
``rsp_valid``              out    response, from the register of cycle 7
``rsp_hit``                out    hit
``rsp_result[55:0]``       out    result of the hit, or raw read data
``rsp_class[7:0]``         out    class of the hit
``rsp_ecc_corr``           out    a correctable error was found
``rsp_ecc_uncorr``         out    an uncorrectable error was found
``ins_valid``              in     write to queue
``ins_op[1:0]``            in     0 insert, 1 raw tag write, 2 raw result write
``ins_set[7:0]``           in     set
``ins_way[2:0]``           in     raw write: way
``ins_data[167:0]``        in     insert: tuple, class, result from bit 167 down; raw: the word
``ins_ready``              out    the top may load its ``ins_valid`` register at the next edge
``ins_wait``               out    one-cycle pulse: the oldest queued write has waited 8 cycles
``clr_valid``              in     initialization walk: write zero words to every SRAM of the set
``clr_set[7:0]``           in     set to clear
``bist_en``                in     collars select the BIST inputs; clears traffic state
``bist_ce``                in     BIST access
``bist_we``                in     BIST write
``bist_addr[7:0]``         in     BIST address
``bist_pattern[1:0]``      in     write data: 0 zeros, 1 ones, 2 pattern A, 3 pattern B
``bist_check``             in     compare this read
``bist_expect[1:0]``       in     expected data, coded as ``bist_pattern``
``bist_clear``             in     clear the fail bits
``bist_fail[2*WAYS-1:0]``  out    sticky fail bits: tag ways, then result ways
``test_mode``              in     scan test mode
``test_scan_en``           in     scan shift enable
``test_scan_in[9:0]``      in     scan chain inputs
``test_scan_out[9:0]``     out    scan chain outputs
=========================  =====  ==========================================================

The top drives ``lkp_valid`` for one bank per cycle. ``ins_valid`` is not a
handshake: every cycle in which it is high carries one write, and the top
raises it only in the cycle after one in which ``ins_ready`` was high. The
bank keeps room for that write. An insert chooses its way when it enters the
queue, from the pseudo-LRU state including a touch written in the same cycle,
and touches that way. An insert registered at the pins at edge *I* is seen by
every lookup registered at the pins at edge *I+1* or later. A raw write is
seen by lookups that read the SRAMs after it has left the queue.
``bist_check`` and ``bist_expect`` come with the read that they check; the
bank delays them to its capture flops. ``clr_valid`` is driven only while
no lookup or write is in flight.
