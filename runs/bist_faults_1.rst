BIST faults 1
=============

BIST tests the 37 SRAMs at once with the march of the interface
specification, section BIST, and keeps one sticky fail bit for each SRAM,
numbered as in the interface specification, section Registers. Only the
passes with the alternating backgrounds A and B can see a short between
neighbouring bits (design review row R2-3). The fault check plants such a
short in chosen macros and runs the bench's ``bist`` run, which compares
``test_bist_fail`` and ``BIST_RESULT`` with ``+bist_expect``. Until this
run the check shorted bits 0 and 1 in every 256x32 macro together, so no
run showed a faulty bank tag or result SRAM, the pending table or the scan
detector at its own fail bit.

The fault model stands in for the four SRAM models. In every macro whose
instance path contains ``+sram_fault`` it stores the AND of data bits 0
and 1 in both bits, and it prints one line for each macro it faults and
its write count at the end. A case must fault exactly the number of macros
that it lists and end as it lists. Every other macro stays healthy. All
cases run on one bench build, in the two-state and in the four-state
simulator, on commit 42bfc9a:

.. code-block:: text

   make bist-fault
   make sim-bist-fault
   make bist-fault BIST_MUTANT=frc_bank_103

Results
-------

==============  ======================================  =======  ==========  ===========  ===========  ==========
case            macro                                   type     fail bit    bist_expect  two-state    four-state
==============  ======================================  =======  ==========  ===========  ===========  ==========
every_256x32    node store, free list, rare-port        256x32   33, 34, 35  E00000000    pass         pass
                counters
tag             bank 1, tag way 2                       256x128  10          400          pass         pass
result_way0     bank 2, result way 0                    256x64   20          100000       pass         pass
pending         pending table                           256x128  32          100000000    pass         pass
node            node store                              256x32   33          200000000    pass         pass
scan            scan detector                           64x28    36          1000000000   pass         pass
wrong_bit       bank 1, tag way 2, expected as way 3    256x128  10          800          BENCH FAIL   BENCH FAIL
==============  ======================================  =======  ==========  ===========  ===========  ==========

The wrong_bit case is the check's bad input and must end in BENCH FAIL.
Both simulators report it at the register read:

.. code-block:: text

   ERROR cycle 4170 config: address 0002 reads 00002000000400, expected 00002000000800

The two-state target took 47 s from an empty build folder, of which the
build took 41 s and each run about 0.6 s. The four-state target took 6 s
from an empty cache. Both simulators counted the same writes into each
faulty macro (2,304 in a bank SRAM, 1,792 in the pending table and the node
store, 576 in the scan detector).

Mutant 103
----------

Bank sign-off listed mutant 103 among the survivors (release 1): the BIST
write enable of way 0's result SRAM stuck at 1 in the collar's multiplexer,
so that every BIST access of that SRAM writes. It was applied by hand with
``tests/cases/mutants/frc_bank_103.sed`` to a copy of ``frc_bank.sv``,
which holds the collar's ``bist_we`` input at 1 for way 0 alone:

.. code-block:: text

   <       .bist_we     (bist_we_q),
   >       .bist_we     (w == 0 || bist_we_q),

The bank is one module, so the copy carries the mutant in all four banks.
The result_way0 case ran on it with the fault in bank 2's way 0 result
SRAM:

.. code-block:: text

   fault writes: 4096 in frc_slice_tb.dut.u_bank2.g_way[0].u_result_sram.g_256x64.u_macro.u_cells
   SURVIVED: frc_bank_103, BIST still flags the fault in u_bank2.g_way[0].u_result_sram. with fail bits 100000

BIST still flags the short at bit 20 and the run ends in BENCH PASS, so the
mutant survives the fault check too. The faulty macro took 4,096 writes
against 2,304 without the mutant. The 1,792 more are exactly the march's
reads, so the mutant was in effect. The command exits 1 on a survivor, and
CI does not run it. The design was not changed.

The SRAM returns the word as it was before a write in the same cycle, so a
read that also writes returns the same word as the design's read. In a read
and write element the extra write stores the word that the element writes
one cycle later. In the read-only elements (steps 6 and 9) it stores zeros
after the read, and step 7 then writes A over every word, while step 9 is
the last. A fault whose stored word depends only on the last word written
to its own address therefore reads the same under the mutant, which
includes a short and a stuck cell. This follows from the march and was not
run. A coupling fault between two addresses could tell them apart.

Not run
-------

* Only the short of bits 0 and 1 was planted. Stuck cells and coupling
  faults were not.
* One macro of each type was faulted alone, together with the three 256x32
  macros in one run. The other 30 bank SRAMs, the free list and the
  rare-port counters were not faulted alone.
* Mutant 103 ran in the two-state simulator only, on the result_way0 case
  only. Bank sign-off's mutant run was not repeated.
