Lobito-FRC design review
========================

Each row is a fault found in the plan, with its failing case, its severity,
the fix that the specification now carries and the test or run that covers
it. Rows DR-1 to DR-15 come from the design review of the plan, rows R2-1
to R2-4 from a second reading of the fixed plan, and rows R3-1 to R3-5 from a
reading of the first signed-off design (RTL, constraints, flow and run
records). Testbench runs are named as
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
     - ``bist`` run, and the BIST fault check with two shorted bits in one
       macro of each SRAM type (BIST faults 1)
   * - R2-4
     - serious
     - After a reset of one cycle the ready flops rose again before the
       initialization walk had cleared the tags.
     - Both ready flops stay low while any reset stage is active and until
       the walk ends.
     - ``reset`` run
   * - R3-1
     - serious
     - Func and bist held ``test_mode`` low and shift held ``test_scan_en``
       high, so no mode timed the scan enable's own pins (5,367 in a bank,
       6,870 at the top). With it free in shift, seven of them missed hold
       at FF by up to 46 ps, which would fail every capture. The observe
       flops' D pins were already timed in shift.
     - Shift leaves ``test_scan_en`` free, so shift, capture and the scan
       enable are all timed at 5 ns. The flow repairs hold on those pins in
       shift mode after the clock tree. Shift hold at FF is now +12.1 ps in
       the bank and +11.7 ps at the top.
     - capture timing 1 and 2 (``make capture-timing``, which fails on two
       bad constraint sets), flat timing in shift, sign-off's timing in
       every mode
   * - R3-2
     - moderate
     - The bank's testbench caught its mutants exactly at the bars. Named
       survivors: the queue's ECC write admission and wait counter, one
       pseudo-LRU set compare, the release engine's clear and the result
       path's hash-valid flag.
     - No design change. New runs ``lru_timing`` (a hit 4 edges before to 4
       edges after an insert's choice of way in one set, and in sets one bit
       apart, every way read back) and ``queue_timing`` (inserts held 7, 8
       and 20 cycles against ``hdr_ready``, ECC write-backs beside an insert
       of their set against ``CNT_ECC_CORR``), and register traffic during a
       pending raw write in ``config``. They kill the touch compare, the
       admission that ignores a conflict, the wait counter and the
       searchable flag. ``queue_timing`` also puts an ECC write-back behind
       three queued write-backs and an insert of its own set as the fourth
       entry, which kills the admission's set compare for that entry.
       Model-checked miters of the slice's survivors (mutant proofs 1)
       prove the release engine's clear equivalent at its module's ports and
       the node store's capture enable harmless at every reader of its word.
       They show the hash-valid flag not equivalent: a duplicate result
       whose table read returns as its flow leaves the closing table, or
       that waits in stage 1 while it leaves, is tracked by the mutant. The
       ``duplicate`` run now repeats results over every edge of a window
       around the leave and kills it. Four bank survivors are equivalent in
       legal use (a clear compare that the initialization walk makes
       harmless, two BIST enables, a tag bit of an empty queue entry).
     - bank sign-off 5 (93.3% of all mutants, 85% in control logic, from
       86.7% and 70%), slice sign-off 2, mutant proofs 1 (``make
       mutant-proofs``, ``mutant-proofs-bad`` and
       ``mutant-counterexample-104`` in CI), each killed survivor applied by
       hand to a copy of the RTL and run on every run, and release 1
   * - R3-3
     - moderate
     - One workload seed gave 999 lookups per 1000 cycles while the pending
       table's port is 75% busy, and the specification stated the miss and
       result rates only as averages.
     - The interface specification states the limit over every window of 4
       descriptors and 4 cycles and what a burst above it does. The 999
       comes from the descriptor store's reserve after 7 or 8 bank misses
       among 12 descriptors, which is above that limit. No RTL change.
     - ``max_rate`` run at exactly the limit in every phase: 1000 lookups,
       250 misses and 250 inserts per 1000 cycles over 10,000 cycles (lookup
       rate 1)
   * - R3-4
     - serious
     - A second result for one miss could be tracked again when the flow
       left the closing table between the result's pending-table read and
       its decision. The flow was then inserted into a second way, and the
       AND-OR way select ORed both words into every later verdict.
     - A result that matches a closing flow, or a flow that leaves after its
       read, is a duplicate: released alone as untracked, never inserted, and
       counted in ``CNT_DUPLICATES``. Each closing entry keeps its first
       handle for the compare.
     - miss handler unit test (second results 1 to 12 cycles apart, across
       the leave, after the entry is freed), ``duplicate`` run,
       ``miss_protocol`` model
   * - R3-5
     - minor
     - Hold repair fills about a fifth of each bank: 5,951 buffers in a
       bank, 59% of them on scan links and 15% behind the ports, whose
       minimum input delay of 0 is taken against the mean clock arrival.
     - No outline change here. The specification states the earliest
       arrival that the bank's inputs assume; recovery is left to a later
       floorplan.
     - ``make hold-buffers`` on the final layouts (bank hold buffers 1)

