Mutant proofs 1
===============

Slice sign-off 2 left three mutants of the slice alive (design review row
R3-2). Each was applied by a sed script of ``tests/cases/mutants`` to a
run-time copy of its module, renamed with ``_mutant``, and compared with
the original in a miter under SymbiYosys (Yosys with its SystemVerilog
reader, ABC and Yices), on the RTL of commit 6260bfe:

.. code-block:: text

   make -k mutant-proofs mutant-proofs-bad mutant-counterexample-28

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
     - method
     - time
   * - 102
     - release engine, clear of ``read_d1`` stuck at 0
     - equivalent at the module's ports
     - PDR, unbounded
     - 4 s
   * - 28
     - node store, ``read_d1`` stuck at 1 in the capture gate's enable
     - not equivalent at the node store's ports
     - PDR
     - 1 s
   * - 28
     - same
     - equal in every cycle after a capture
     - PDR, unbounded
     - 1 s
   * - 28
     - same
     - equivalent at the outputs of the three readers of the capture word
     - k-induction, base 8 steps, step 4
     - 22 s and 25 s
   * - 104
     - result path, ``!res_take`` inverted in ``s1_hashed``
     - not equivalent, 7 cycles from reset
     - bounded search, 30 steps
     - 11 s

Each miter starts both copies from one common power-up state and compares
the outputs in every solver step, from the reset edge on where a reset is
assumed. The clock toggles once a step, so each clock cycle is two steps.
The clock-gate cell's latch is replaced in the
proofs by a register that samples the enable while the clock is low, which
gives the same gated edge without the loop that the model checker refuses.
The node store's SRAM is replaced by a read word that is free at every
edge and shared by both copies, and the miter asserts that both macros see
equal inputs. The release engine and node store miters have cover runs
beside their proofs, which reach a capture five cycles in, so neither the
clock nor the assumptions leave those proofs empty. The readers' miter has
no cover run. Its bad input fails it one cycle after reset.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - condition
     - source
     - used for
   * - ``test_scan_en`` low
     - interface specification, section Ports (scan shift opens every gated register)
     - 28, 104
   * - reset in the first cycle
     - interface specification, section Reset
     - 28, 104
   * - a result is held until it is taken
     - interface specification, introduction
     - 104
   * - the pending-table word two edges after its granted read, grants only with their requests, a lookup granted only between its start and its grant
     - the pending table's ``result_d1`` and ``read_is_result`` flops, the grant terms of the node store and the pending table, the filters' ``lookup_pending`` (read, not proved)
     - 104
   * - the word returns only to a waiting stage
     - the result path's own checks, asserted by the bench (not proved)
     - 104
   * - BIST checks only in read steps
     - the BIST controller, which registers ``bist_ce``, ``bist_we`` and ``bist_check`` together (read, not proved)
     - 28 (readers)

For 104 these conditions only narrow the counterexample. Data outputs of
the result path are compared while their valid is high, and the release
engine's ``advance_node`` while ``advance_valid`` is high, because the
neighbours take them only then (the closing table loads the node only with
``advance_valid``). Without that, the result path's stage registers, which
have no reset, differ from their power-up values on in the copies of 104.

Mutant 102
----------

``node_request`` already contains ``!clear``, so the mutated flop loads the
same value. PDR proved the miter from any common state, without the reset
assumption:

.. code-block:: text

   engine_0: Property proved.  Time =     2.72 sec
   summary: engine_0 (abc pdr) returned PASS

Mutant 28
---------

The capture register of the node store loads the SRAM output in every
cycle instead of the cycle after a read. At the node store's own ports this
is a difference: after a cycle without a read, the mutant holds the macro's
output, which the SRAM model leaves undefined, while the original keeps the
last word read (``mutant-counterexample-28``, 1 cycle). The capture word
is equal in every cycle that follows a capture edge of the original
(``m28_window``).

The word is read by the result path, the release engine and the BIST
compare, and by nothing else in the miss handler. The ``capture`` miter
holds the node store with all three readers, two copies wired as in the
miss handler, and asserts that their outputs, the macro inputs and every
register agree, and that each reader looks at the word only after a capture
edge (release engine ``read_d2``, result path ``read2_s1`` and
``read2_s2``, BIST compare ``check_d2``). The base case found no difference
in 8 steps and the inductive step closed at 4:

.. code-block:: text

   capture_m28_base  summary: engine_0 (abc bmc3) returned PASS
   capture_m28_step  engine_0.induction: ##   0:00:23  Temporal induction successful.

Mutant 28 is therefore equivalent at the miss handler's use of the word
while BIST checks only in read steps. The mutant still clocks the capture
flops in every cycle, which costs power and changes what a scan capture
cycle loads into them.

Mutant 104
----------

After reset the mutated flag is never set, because ``res_take`` and ``s1_valid`` never
meet. The registered hash then goes unused, and that part of the earlier
argument holds. The flag also gates ``leave_s1``, though, which records that
the flow of the result's index left the closing table after the search, and
the mutant never sees that leave. The search found this trace:

.. list-table::
   :header-rows: 1

   * - cycle
     - inputs
     - original
     - mutant
   * - 0
     - ``clear`` high, ``port_rst_n`` low
     - reset
     - reset
   * - 2
     - ``res_valid`` with ``res_ready``
     - result taken, index 0x44
     - same
   * - 3
     - ``pending_grant``
     - pending-table read granted
     - same
   * - 4
     - none
     - ``s1_hashed`` set
     - ``s1_hashed`` low
   * - 5
     - word returns and matches, lookup granted and done (cached), node read granted, ``free_valid`` with ``free_index`` 0x44
     - ``leave_s1``, handoff
     - leave missed, handoff
   * - 6
     - none
     - ``s2_left`` set
     - ``s2_left`` low
   * - 7
     - none
     - released untracked (``untracked_valid``)
     - tracked

.. code-block:: text

   summary: engine_0 (abc bmc3) returned FAIL
   summary:   failed assertion result_path_miter._witness_.assert_1196 at result_path_miter.sv:340.7-340.63 step 13

In the slice this is a result whose pending-table word returns in the cycle
that the flow at its index leaves the closing table, or that stays in stage
1 after its search while the flow leaves. The design releases it untracked
and counts a duplicate when the leaving flow's handle is its own, while the
mutant tracks it. No bench run met this timing in the sign-off, so the
mutant survived. The testbench's ``duplicate`` run now repeats results over
a window of edges around the flow's leave, alone, behind another flow's
result and behind a held release. With the sed script applied, the run
stops at the free list's assertion (a handle released twice), and without
the RTL's assertions the bench reports ``rule 2: release of handle ...
released twice``. Each of the two timings fails the mutant on its own.
``make mutant-counterexample-104`` keeps the miter's difference as a check.

PDR did not decide an earlier version of this miter, without the
neighbours' conditions, within the 600 s time-out (exit 124). The
equivalence checker of the flow, with registers paired by name, reported
the changed next state of ``s1_hashed`` as a difference (see the tools
notes, Equivalence check of slice mutant 104).

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - mutant
     - result
     - time
   * - release 16, ``held_after`` inverted (caught by ``drain``)
     - outputs differ in the first step
     - 2 s
   * - result path 95, ``s2_left`` stuck at 0 in ``tracked`` (caught by ``collision``)
     - ``untracked_valid``, ``insert_load`` and ``closing_allocate`` differ 7 cycles after reset
     - 12 s
   * - node store, ``read_d1`` stuck at 0 in the capture gate's enable
     - the capture word differs after the first capture edge
     - 7 s

Each target passes only on the ending it wants, and a time-out (exit 124),
an error, a sed script that changes no line or a missing trace fails it.
The third bad input is not from the sign-off's list and was not run on the
bench.

The first miters drove the clock from an attribute that the SystemVerilog
reader dropped, so the clock never toggled and the proofs held trivially.
A trace in which the clock stayed low showed it. The clock now
comes from a separate Verilog module, and the cover runs guard against a
repeat.

Not proved
----------

* The conditions marked "read, not proved" above.
* Mutant 28 in scan capture, and its power.
