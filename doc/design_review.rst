Lobito-FRC design review
========================

Each row is a fault found in the plan, with its failing case, its severity,
the fix that the specification now carries and the test or run that covers
it. Rows DR-1 to DR-15 come from the design review of the plan, and rows R2-1
to R2-4 from a second reading of the fixed plan. Testbench runs are named as
they are selected on the simulator's command line, and the Murphi models by
their names under ``model/``. Results are kept in the run records.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Packet A1 of a new flow allocates its pending entry in cycle 10, and
       the write waits in the buffer. A2 of the same flow reads the table in
       that cycle and gets the old word. The next lookup hits, so the buffer
       drains before A2 reaches the compare. A2 finds the entry held by
       another tuple, goes untracked, leaves out of order and its flow is
       inserted twice. The bank's insert queue has the same gap between its
       read in cycle 3 and its search in cycle 6.
     - A drained write stays searchable until all reads sampled before it
       have reached the compare, 2 cycles at the pending table and 3 in a
       bank.
     - ``lookup_pipeline`` model, ``collision`` run
   * - DR-2
     - serious
     - G1 finds its index held by flow H and goes untracked. H closes, G2
       allocates the entry and G3 parks behind it. G1's result returns first,
       matches the entry by tuple, releases G3 ahead of G2 and frees the entry
       while G2 is still at the cores.
     - The first packet's handle is kept in the head node. Only a result that
       echoes it is tracked, and any other result is released alone.
     - ``miss_protocol`` model, ``collision`` run
   * - DR-3
     - serious
     - Two packets of one flow both go untracked and both results are
       inserted. The pseudo-LRU touch of the first insert steers the second
       into another way, so the set holds the flow twice and later lookups
       merge two result words.
     - Only tracked results are inserted, and a flow has at most one tracked
       miss.
     - ``collision`` run, and the testbench's check in all runs that no set
       holds one tuple in two valid ways
   * - DR-4
     - serious
     - The release engine holds the only copy of a result until no lookup
       that missed before the insert can reach the pending table, about 10
       cycles. Results are then taken once in 10 cycles against one in 4,
       ``res_`` backs up, nodes run out and ``hdr_ready`` falls.
     - A closing table of 4 flows in flops holds result, class and decision
       cycle, and the result path takes the next result as soon as the table
       has room.
     - ``workload`` run (1,000 lookups and at least 240 misses and 240
       inserts per 1,000 cycles), ``backpressure`` run
   * - DR-5
     - serious
     - One flow at line rate, or any traffic that hashes to one bank, reads
       that bank's SRAMs in each cycle. Its insert queue does not drain, the
       result path stops and the queues behind it wait.
     - A lookup that repeats the previous set reuses the captured words. When
       a queued write has waited 8 cycles, ``hdr_ready`` falls for one cycle.
       The specification gives the occupancy of each SRAM and the one-bank
       case.
     - ``hot_bank`` run
   * - DR-6
     - serious
     - BIST is entered with A1 at the cores and A2 and A3 parked. The march
       overwrites the queues and the walk refills the free list, so A2 and A3
       are lost and the pending entry stays valid until the next reset.
     - Raising ``test_bist_en`` clears the traffic state and drops packets in
       flight, and lowering it runs the initialization walk.
     - ``bist_entry`` run
   * - DR-7
     - serious
     - A double-bit error in the result word of a hot flow's way is never
       removed, because the hits keep that way from being chosen as victim.
       Each lookup misses, the result is inserted into another way and the
       set holds the flow twice.
     - An uncorrectable error queues a write that clears the way, and a
       correctable error is written back corrected.
     - ``ecc`` run, with errors placed by raw writes
   * - DR-8
     - minor
     - The closing window of a flow was counted from its insert. A result
       that the filters reject has no insert, so the pending entry of a DNS
       flow was never freed.
     - The window counts from the decision cycle, which is the insert or the
       rejection.
     - ``filters`` run with a DNS flow that has parked packets,
       ``miss_protocol`` model
   * - DR-9
     - minor
     - The release walk cannot read one node per cycle, because the next
       pointer is usable only after its capture flop. Without a write mask,
       linking a new node would also rewrite the old tail's handle.
     - The walk reads one node every two cycles. Each queue ends in an empty
       node, which parking fills with handle and next pointer in one write.
     - ``workload`` run, ``drain`` run with a queue of 200 packets
   * - DR-10
     - minor
     - One hash register cannot sit within 60 um of all four bank pin
       groups, and its net to them is at least about 200 um.
     - One lookup register for each pair of banks.
     - placed timing of the hash-to-bank paths, in the run records
   * - DR-11
     - minor
     - The header path was given 535 ps, which leaves out flop setup and OCV.
     - About 500 ps.
     - placed timing of the ``hdr_`` paths, in the run records
   * - DR-12
     - minor
     - Corrected compare, hit, way and pseudo-LRU touch in one cycle add up to
       about 955 to 1,005 ps in LVT at SS.
     - Hit and way are registered in cycle 6 and the touch is applied in
       cycle 7, with a bypass for an insert's victim choice.
     - placed timing of the tag check and pseudo-LRU paths at SS, in the run
       records
   * - DR-13
     - minor
     - With the ready flops cleared from the registered reset, a transfer can
       complete at the edge at which the logic behind the port is cleared.
     - The ready flops are cleared from ``rst_n`` itself.
     - ``reset`` run, in mid-traffic and with an access in the first cycle
       after reset ends
   * - DR-14
     - minor
     - The filter SRAMs are not initialized, so the first results read
       power-up contents.
     - The initialization walk zeroes them.
     - four-state simulation after reset, ``filters`` run right after reset
   * - DR-15
     - minor
     - The kit's SRAM models OR each write into the word, so zeros never clear
       an unknown word and the march fails all SRAMs in simulation. The
       64x28 has no model.
     - Each macro has a plain-write model of the project, named as the
       macro's model in sign-off.
     - ``bist`` run on the RTL
   * - R2-1
     - serious
     - A double-bit error in one way made the whole set miss, so a flow that
       was cached in another way of the set missed and was inserted a second
       time.
     - Only the damaged way is left out of the match, and its clear is still
       queued.
     - ``ecc`` run
   * - R2-2
     - serious
     - A busy flow that the filters rejected never left the closing table,
       because each node its walk freed let one more of its packets park.
     - Only packets accepted before the decision cycle join the closing
       queue. Later ones go untracked.
     - ``filters`` run, ``miss_protocol`` model
   * - R2-3
     - serious
     - March C- with solid backgrounds gives all bits of a word the same
       value, so a short between two bits of one word passed BIST.
     - Two more passes with alternating backgrounds A and B, 14 x 256 cycles
       in all.
     - ``bist`` run, and a BIST fault check with two shorted bits in the
       node store
   * - R2-4
     - serious
     - After a reset of one cycle the ready flops rose again before the
       initialization walk had cleared the tags.
     - Both ready flops stay low while any reset stage is active and until
       the walk ends.
     - ``reset`` run
