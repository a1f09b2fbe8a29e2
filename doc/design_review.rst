Lobito-FRC design review
========================

Each row is a fault found in the plan, with its failing case, its severity,
the fix that the specification now carries and the test or run that covers
it. Rows DR-1 to DR-15 come from the design review of the plan, rows R2-1
to R2-4 from a second reading of the fixed plan, and rows R3-1 to R3-5 from a
reading of the first signed-off design (RTL, constraints, flow and run
records), rows R4-1 to R4-3 from a reading of release 1.0, and rows R5-1 to
R5-10 from the review of the hold recovery and new outline of release 1.1,
held on the requirements, the specification and a one-page description of
the change, and row R5-11 from the recovery runs. Rows R6-1 to R6-3 come
from the review of release 1.1, rows R7-1 to R7-3 from the review of
release 1.2, and rows R7-4 to R7-7 from the review of the 1.2 GHz grade's
limits and plan. Testbench runs are named as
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
       floorplan. That recovery is rows R5-1 to R5-11: 544 buffers in a bank
       and 749 at the top, on a smaller outline.
     - ``make hold-buffers`` on the final layouts (bank hold buffers 1,
       hold recovery 1)
   * - R4-1
     - moderate
     - No run record showed a path of the signed-off layouts, so what binds
       either level or flat timing could not be seen. The bank's worst setup
       path in release 1.0 ran from ``test_scan_in[7]`` to an SI pin through
       an ``HB1xp67`` hold cell that drove 13 fF with a 248 ps slew.
     - The recovery record and the release 1.1 record give the three worst
       setup paths at SS in func and the three worst hold paths at FF of
       each level and of flat timing. The hold cell on the long scan wire
       was a product of the repair after the clock tree, which chose it on
       placement estimates before the wire was routed. Hold is now repaired
       only on the extracted routes, where each cell is chosen for the
       routed load.
     - hold recovery 1 (sign-off reports of bank sign-off 6 and slice
       sign-off 3, flat timing) and release run 3 (the release 1.1 record,
       from that run's sign-off reports and flat timing)
   * - R4-2
     - moderate
     - The BIST fault check shorted two bits in the 256x32 SRAMs only, so
       nothing showed that BIST flags a faulty bank tag or result SRAM, the
       pending table or the scan detector at its own fail bit. Bank mutant
       103 (every BIST access of way 0's result SRAM writes) was called
       equivalent in legal use by reasoning only.
     - The fault check plants the short in one macro of each SRAM type
       (bank 1 tag way 2, bank 2 result way 0, pending table, node store,
       scan detector), each expecting exactly its own fail bit. Mutant 103
       applied by hand still lets BIST flag the short in way 0's result
       SRAM, so the check does not catch it. The SRAM model returns the word
       from before a write, so a march that also writes on its reads reads
       the same data. Row R3-2 stands.
     - BIST faults 1 (``make bist-fault``, ``sim-bist-fault`` in CI;
       ``make bist-fault BIST_MUTANT=frc_bank_103`` shows the survivor)
   * - R4-3
     - minor
     - The README named a tag ``release-1.0``, but a clone carries no tags.
     - Releases are named by commit. The README gives the commands that
       build release 1.0 from commit 24ee442.
     - README, section Release 1.0
   * - R5-1
     - serious
     - Hold was repaired and reported at FF only, while sign-off checks hold
       at SS and TT as well, where skew and OCV on the clock are larger.
     - The routed repair runs with the slow, typical and fast corners
       loaded, so every corner is repaired to the margin, and the final
       stage reports cover all three.
     - hold recovery 1, sign-off's slack check at every corner
   * - R5-2
     - serious
     - The 195 verdict and release pins do not fit the 9.984 um mouth of
       the eastern channel at two tracks (182 places), and the specification
       let the outer pins reach the channel through a 5 um margin that the
       flush banks do not leave.
     - The slice's pins are placed one track apart (0.048 um on M4,
       0.064 um on M6), 364 places for 195 pins. The specification now says
       so.
     - layout check of the slice (every pin on its edge and layer)
   * - R5-3
     - moderate
     - The margin of 13 ps under the earliest bank input was not bounded,
       and the top repairs hold against the bank's views, not against the
       15 ps budget.
     - Flat timing reports the earliest arrival of each input group at
       each bank in every hold session, and fails below 15 ps. On the
       recovered layouts the earliest are 20.0 ps (test) and 25.0 ps
       (lookup).
     - flat timing in func, bist and shift (hold recovery 1), and its bad
       case with budgets of 60 ps
   * - R5-4
     - moderate
     - Ordered by clock alone, a chain could end on a flop far from its
       scan output or from the bank's scan input, and the segment's last
       flop on an early clock. At the slice ``test_scan_out[9]`` missed setup
       by 73.5 ps after the clock tree, and moving a chain's end pin to
       another flop changed the function where the end's buffers also fed
       logic.
     - Each chain keeps the first and last flops of the placement stitch,
       and only SI pins move. The links between them are built from the end,
       earliest clock first within 2 ps, nearest first.
     - hold recovery 1 (runs 4 to 9), sign-off's equivalence and workload
       checks on the final netlists, scan shift of all 50 chains
   * - R5-5
     - moderate
     - BIST mode was not repaired, and the top's paths that exist only in
       BIST (collar inputs of the pending table) missed hold by 7.2 ps in
       flat timing.
     - The routed repair runs one round for each mode: func, bist and shift
       at the slice, func and shift in the bank, whose BIST constraints are
       its functional ones.
     - flat timing in bist (hold +5.1 ps, hold recovery 1)
   * - R5-6
     - moderate
     - The 3 ps repair margin was guessed. With it, sign-off read the
       bank's worst hold end at +0.47 ps, where the router had left
       +3.09 ps.
     - End by end, sign-off's extraction read hold between 4.86 ps worse
       and 3.92 ps better than the router's. The margin is 5 ps, which the
       specification derives from that spread.
     - ``make hold-spread`` (hold recovery 1)
   * - R5-7
     - minor
     - The specification gave segments of 30 flops and chains of 563 at
       most, where the layouts hold segments of 32 and chains of 567.
     - The specification takes the chain lengths from the stitched netlist.
       The layout check of the slice traces the 40 segments into their
       banks as well as the top's chains, where it had counted the segments'
       1,280 flops as unchained.
     - ``make check-layout-slice`` and its bad case
   * - R5-8
     - minor
     - The SLVT share of each level rises as buffers are removed, against a
       limit of 32%.
     - Synthesis and the repairs use LVT cells only, and the final layout
       checks count the share.
     - final layout checks of both levels (project checks)
   * - R5-9
     - minor
     - Placed utilization of the smaller bank lies close to the top of the
       layout check's window of 50 to 55%.
     - No change. The bank's floorplan utilization is 54.0% and its placed
       utilization 54.8%.
     - layout check of the bank
   * - R5-10
     - serious
     - The top's results on the smaller outline were not stated. With a
       spine of 60.6 um, the platform's 10 um macro halo left the top's
       cells about 40 um, the placer packed them at 0.81, global routing
       first overflowed on up to 70,814 tracks and the slice missed setup by
       up to 43 ps.
     - The slice's macro halo is the layout check's 2 um, and its repairs
       before routing aim 40 ps beyond the 80 ps that global routing lost.
     - hold recovery 1 (run 11: setup +15.5 ps, first overflow 45,675
       tracks), slice sign-off
   * - R5-11
     - moderate
     - Flat timing took the slice's port reference over every register of
       the slice, banks included, where the slice's timing and the
       integration notes count the budgets from the top's registers. On the
       new layouts that read ``rst_n`` to ``hdr_ready`` at -3.0 ps.
     - Flat timing takes the reference over the top's registers, by the
       same rule as the constraints (+15.9 ps on that path).
     - flat timing (hold recovery 1) and its three bad cases
   * - R6-1
     - moderate
     - A rebuild of release 1.0 on this machine gave 8,471 hold buffers at
       the top against the 5,928 recorded, and the hold recovery record took
       its before column's cells from it. The rebuild had built the bank up
       to GDS without its views, and the slice's synthesis read the bank's
       slow view only if it already existed, so the top was synthesized with
       each bank as a box without timing (24,762 cells against 24,570).
       Nothing recorded what a release contained.
     - The slice is synthesized against the committed slow view of the bank,
       which sign-off holds equal to the built one, so the order of the
       targets cannot change the netlist (release 1.1's netlist is unchanged
       by checksum). The hold recovery record takes its before column from
       release 1.0's own records. A release record lists the checksums of
       the hand-off netlists, parasitics, LEF and Liberty, and ECO 1 starts
       only from layouts with the checksums of release 1.1.
     - hold recovery 1, ECO 1, release run 4
   * - R6-2
     - minor
     - The README had grown to about 17,000 characters, most of it the
       history of runs and releases.
     - The README keeps the design, the targets against results with their
       runs, the releases by commit, open items, building and testing and
       the contents; the history stays in the run records.
     - README
   * - R6-3
     - minor
     - The slice and flat timing bind on ``rst_n`` to ``u_header.hdr_ready``
       through the 59 ps hold cell that the routed repair put on the trunk
       of ``rst_n``. Only the branch to ``u_reset.reset_n`` needs it, by
       about 21 ps at FF, and ``u_reset.ports_open`` clears the margin by
       under 1 ps without it.
     - None in release 1.2: the frozen slice keeps the cell, and ECO 1 made
       no repair and did not touch the net. A cell on the branch to
       ``u_reset.reset_n`` alone would free the header's path, estimated at
       about 59 ps, in a later layout.
     - rst_n hold 1, ECO 1
   * - R7-1
     - minor
     - ``flow/eco_apply.tcl`` called the router's ``check_wiring``, which the
       open OpenROAD does not have, so a script outside the tool folder held
       a command of one tool. A scan of every Tcl script outside it against
       the command lists of both found two more traces: flat timing matched
       one of the router's warning codes, and the hand-off writer dropped
       stamp lines that only the router's ``write_sdc`` writes.
     - The wiring check runs in a script of its own under ``tools/`` on the
       database that the ECO wrote (it fails on a copy with one new net's
       wire destroyed), the flat timing log is checked by the tool folder's
       make include, and the hand-off writer drops only the date line. The
       other scripts use OpenROAD's commands and the constraint helper of the
       sign-off command. Two commit messages of the history name the
       simulator by its product name, which cannot be changed without
       rewriting the history.
     - ECO 1's stage run again in the working checkout (grade 1200 run 1)
   * - R7-2
     - minor
     - ECO 1's record said that the net behind the first buffer of
       ``test_scan_in[19]`` was not rewired, yet it extracted 8.32 fF
       against 9.21 fF and moved the slice's Liberty views by up to 3.5 ps.
     - ``net1488`` kept every wire and via. Two nets that the ECO rerouted,
       ``net3551`` and ``net8363``, had run on the tracks beside it for 8.7
       and 6.4 um (0.88 and 0.65 fF of coupling). With only those two nets
       taken out, release 1.1's database extracts 8.31 fF, and each
       database extracts the same again, so the change comes from the
       layout. The ECO record and the integration notes state the cause.
     - ECO 1
   * - R7-3
     - minor
     - The ECO record gave 24,623 and 24,657 synthesized cells, the release
       record and the sign-off record 24,614 and 24,648.
     - The larger figures are synthesis's count of every instance, the four
       banks and five SRAMs included; sign-off's ``synth_cells`` counts
       standard cells. The records use sign-off's figure.
     - ECO 1, release run 4
   * - R7-4
     - serious
     - Scaling the cores' 510 ps by 833/943 gives 451 ps. The 130 ps by which
       it exceeds the parser's 380 ps is the crossing of the die, which does
       not scale, so the cores need at least 336 + 130 = 466 ps, and 451 ps
       would have left the slice 15 ps that it does not have.
     - The grade's limits give ``mis_*`` and ``res_*`` 466 ps (slice
       specification, section Port budgets at 1.2 GHz).
     - sign-off of ``frc_slice_1200`` and flat timing of the grade on
       ``mis_*`` and ``res_*`` (grade 1200 run 1)
   * - R7-5
     - moderate
     - With all ``test_*`` ports held to 470 ps in every mode,
       ``u_bank0/reset_n_q`` to ``test_scan_out[7]`` (flat +20.9 ps at
       943 ps) would come to about -35 ps at 833 ps and spend SLVT cells on a
       path that never runs at speed.
     - The grade's limits bind scan data in shift only. In func and bist,
       where no receiver samples it, the constraints give the scan ports a
       nominal 10% of the period outside (83 ps), with the reason written
       beside them, in the grade's configuration and in the slice
       specification.
     - the ``sdc`` and ``constrained`` checks of both grade configurations
       (grade 1200 run 1, and CI's early runs)
   * - R7-6
     - moderate
     - A branch hold cell on ``u_reset.reset_n`` alone, with the trunk cell
       of R6-3 gone, would leave ``u_reset.ports_open`` at +5.7 ps at FF,
       under the margin once sign-off's extraction spread is taken off, and
       shorter still once SLVT speeds up the header's path.
     - The trunk of ``rst_n`` carries no hold cell at 1.2 GHz, and the
       routed hold repair gives each branch under the margin a cell of its
       own, sized from the grade's own extraction spread.
     - hold at FF of ``frc_slice_1200`` in sign-off and in flat timing, every
       mode (grade 1200 run 1)
   * - R7-7
     - minor
     - The specification aims CI at 20 minutes, and the last landing took
       18.5 minutes.
     - CI runs the grade's lock and early checks beside the other suites.
     - the fresh-clone CI time in grade 1200 run 1
