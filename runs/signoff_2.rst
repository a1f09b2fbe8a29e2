Sign-off 2: bank sign-off 5 and slice sign-off 2
=================================================

Both levels were signed off again after the changes of the closure review
(design review rows R3-1 to R3-5): the duplicate-result fix in the result
path, shift mode with ``test_scan_en`` free and the flow's hold repair on
its pins, and the new testbench runs. A clean clone of commit 76ab576 built
both levels from synthesis to GDS and views (``make -k signoff-bank
signoff-slice project-checks``), and each level's whole run was then made in
that clone with ``--record``, the bank first:

.. code-block:: text

   signoff run signoff/frc_bank.toml --out build/signoff/frc_bank --record
   signoff run signoff/frc_slice.toml --out build/signoff/frc_slice --record

The first attempt passed ``--record --release`` through ``make signoff``,
and sign-off refused it (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so the record comes from
these runs and the release run is still to be made.

Bank sign-off 5
---------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  crossings    6 of 6 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  electrical   19 of 19 items passed, 124 s
   PASS  corners      14 of 14 items passed, 126 s
   PASS  slack        54 of 54 items passed, 127 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  routing      6 of 6 items passed, 418 s
   PASS  coverage     3 of 3 items passed, 421 s
   PASS  bench        15 of 15 items passed, 422 s
   PASS  macros       11 of 11 items passed, 475 s
   PASS  exceptions   3 of 3 items passed, 486 s
   PASS  clocks       15 of 15 items passed, 487 s
   PASS  constrained  26 of 26 items passed, 487 s
   PASS  sdc          29 of 29 items passed, 489 s
   PASS  gatesim      24 of 24 items passed, 558 s
   PASS  drc          3 of 3 items passed, 559 s
   PASS  power        3 of 3 items passed, 655 s
   PASS  mutants      2 of 2 items passed, 684 s
   PASS  ir           2 of 2 items passed, 733 s
   PASS  rtl          7 of 7 items passed, 781 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frc_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

Slice sign-off 2
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  bench        15 of 15 items passed, 116 s
   PASS  crossings    6 of 6 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  parasitics   3 of 3 items passed, 196 s
   PASS  electrical   19 of 19 items passed, 198 s
   PASS  corners      14 of 14 items passed, 201 s
   PASS  slack        54 of 54 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 211 s
   PASS  macros       19 of 19 items passed, 213 s
   PASS  gatesim      24 of 24 items passed, 524 s
   PASS  routing      6 of 6 items passed, 553 s
   PASS  rtl          7 of 7 items passed, 768 s
   PASS  power        3 of 3 items passed, 781 s
   PASS  exceptions   3 of 3 items passed, 850 s
   PASS  constrained  26 of 26 items passed, 851 s
   PASS  clocks       15 of 15 items passed, 851 s
   PASS  sdc          29 of 29 items passed, 853 s
   PASS  lvs          7 of 7 items passed, 870 s
   PASS  ir           2 of 2 items passed, 983 s
   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  drc          3 of 3 items passed, 1738 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frc_slice: 30 passed; not applicable: frozen, antenna, faults, record

Figures
-------

======================  =================  =================  =================  =================
figure                  bank sign-off 4    bank sign-off 5    slice sign-off 1   slice sign-off 2
======================  =================  =================  =================  =================
setup slack, SS         +98.4 ps           +98.7 ps           +29.0 ps           +27.3 ps
hold slack, FF          +12.0 ps           +12.0 ps           +11.5 ps           +11.5 ps
port register skew      14.7 ps            15.6 ps            15.8 ps            22.6 ps
clock slew              27.7 ps            27.7 ps            31.6 ps            31.8 ps
static drop             0.18%              0.18%              2.01%              2.01%
synthesized cells       23,971             23,971             23,944             24,570
mutants, all            86.7%              93.3%              93.3%              96.7%
mutants, control        70%                85%                75%                90%
lines covered           98.7%              98.6%              100%               99.8%
branches covered        100%               99.8%              100%               99.8%
======================  =================  =================  =================  =================

The slice's setup slack is 1.7 ps lower than in slice sign-off 1, on a
layout that also holds the 133 registers of the duplicate-result fix. The
bank's branch coverage is 99.8% against 100% before and the slice's lines
and branches 99.8% against 100%; which branches the new runs leave out was
not looked into, and the bar is 90%.

Mutant survivors
----------------

Bank: the set compare of the queue's ECC write-back admission for its
fourth entry (stuck at 0), one tag bit of a queued insert, a constant bit of
the pseudo-LRU clear compare, the BIST check enable and the BIST write
enable of one result SRAM. Slice: the node store's capture enable, the
release engine's clear and the result path's hash-valid flag. Row R3-2 of
the design review gives, for each, the test that was tried or the reason it
is equivalent in legal use. At the slice, sign-off's follow-up on survivors
did not finish (a proof killed with exit -9, a search past its time-out).

Not run
-------

The release run (``--release``), which needs this record committed first.
