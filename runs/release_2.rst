Release run 2
=============

Commit c5d8af5 holds the recovered layouts' flow, the records of bank
sign-off 6 and slice sign-off 3, and their documents. A fresh clone of it
beside the working checkout, with ``build`` a link to an empty folder, ran
the release command on 8 threads:

.. code-block:: text

   make -k signoff SIGNOFF_ARGS=--release

It built both levels from the committed files, and both whole sign-off runs
ended in SIGNOFF PASS with the release bars, every recorded figure equal to
the record. The project's checks passed. The hand-off set failed its
constraint comparison at the slice, so make ended with exit 2 after
84 minutes and the set has no manifest. Release 1.1 is therefore not made
from this run. The miss stands in ``signoff/pending`` under
``handoff:sdc_comparison:frc_slice``.

Bank
----

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  crossings    6 of 6 items passed, 81 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  electrical   19 of 19 items passed, 140 s
   PASS  corners      14 of 14 items passed, 144 s
   PASS  slack        54 of 54 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  macros       11 of 11 items passed, 184 s
   PASS  routing      6 of 6 items passed, 407 s
   PASS  bench        15 of 15 items passed, 467 s
   PASS  power        3 of 3 items passed, 567 s
   PASS  gatesim      24 of 24 items passed, 592 s
   PASS  exceptions   3 of 3 items passed, 593 s
   PASS  clocks       15 of 15 items passed, 594 s
   PASS  constrained  26 of 26 items passed, 594 s
   PASS  sdc          29 of 29 items passed, 596 s
   PASS  drc          3 of 3 items passed, 663 s
   PASS  ir           2 of 2 items passed, 667 s
   PASS  mutants      2 of 2 items passed, 711 s
   PASS  rtl          7 of 7 items passed, 871 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS frc_bank: 30 passed; not applicable: frozen, antenna, levels, faults

Slice
-----

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  crossings    6 of 6 items passed, 181 s
   PASS  bench        15 of 15 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  parasitics   3 of 3 items passed, 277 s
   PASS  electrical   19 of 19 items passed, 279 s
   PASS  corners      14 of 14 items passed, 285 s
   PASS  slack        54 of 54 items passed, 289 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  macros       19 of 19 items passed, 337 s
   PASS  gatesim      24 of 24 items passed, 571 s
   PASS  routing      6 of 6 items passed, 645 s
   PASS  power        3 of 3 items passed, 823 s
   PASS  rtl          7 of 7 items passed, 849 s
   PASS  exceptions   3 of 3 items passed, 949 s
   PASS  clocks       15 of 15 items passed, 951 s
   PASS  constrained  26 of 26 items passed, 951 s
   PASS  sdc          29 of 29 items passed, 957 s
   PASS  lvs          7 of 7 items passed, 1024 s
   PASS  ir           2 of 2 items passed, 1052 s
   PASS  mutants      2 of 2 items passed, 1204 s
   PASS  drc          3 of 3 items passed, 2139 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS frc_slice: 31 passed; not applicable: frozen, antenna, faults

The figures equal those of bank sign-off 6 and slice sign-off 3
(``runs/signoff.csv``): setup +75.8 and +19.1 ps at SS, hold +3.2 and
+3.7 ps at FF, 42.2 and 205.3 mW, wire length 368,988 and 492,794 um. The
bank's survivors are mutants 1, 16, 93 and 103 and the slice's 28 and 102,
as in release 1. Sign-off's follow-up on the slice's survivors again did
not finish (a proof was killed with exit -9, and a search passed its
time-out).

Project checks
--------------

.. code-block:: text

   longest 533, shortest 532, total 5329 flops
   10 of 10 chains pass
   longest 567, shortest 564, total 28264 flops
   50 of 50 chains pass
   check_final: 0 failures
   check_final: 0 failures
   flat timing: func setup +15.9, hold +5.1; bist setup +15.8, hold +5.1; shift setup +2751.4, hold +5.1 ps; result PASS
   capture timing PASS
   capture timing PASS
   hold buffers PASS
   hold buffers PASS

Each bad input failed as it must (scan shift, final layout checks, flat
timing, capture timing, hold buffers).

Hand-off comparison
-------------------

.. code-block:: text

   level     mode  corner check WNS project WNS hand-off   diff failing project failing hand-off ports diff  timed inputs  result
   frc_bank  func  slow   setup       72.68        72.68   0.00               0                0       0.35         11060  PASS
   frc_bank  func  fast   hold         5.06         5.06   0.00               0                0       0.37         11060  PASS
   frc_bank  bist  slow   setup       72.68        72.68   0.00               0                0       0.35         11060  PASS
   frc_bank  bist  fast   hold         5.06         5.06   0.00               0                0       0.37         11060  PASS
   frc_bank  shift slow   setup      902.05       901.92   0.13               0                0       0.13         16181  PASS
   frc_bank  shift fast   hold         5.06         5.06   0.00               0                0       0.56         16181  PASS
   frc_slice func  slow   setup       17.13        15.86   1.27               0                0       1.28         15268  FAIL (WNS differs, port paths differ)
   frc_slice func  fast   hold         5.06         5.06   0.00               0                0       0.41         15268  PASS
   frc_slice bist  slow   setup       17.13        15.86   1.27               0                0       1.28         15268  FAIL (WNS differs, port paths differ)
   frc_slice bist  fast   hold         5.06         5.06   0.00               0                0       0.41         15268  PASS
   frc_slice shift slow   setup     3317.14      3314.99   2.15               0                0       2.15         22089  FAIL (WNS differs, port paths differ)
   frc_slice shift fast   hold         5.06         5.06   0.00               0                0       0.76         22089  PASS

The hand-off constraints resolve the port budgets to one reference pin,
chosen in the router's session with the three corners loaded
(``u_miss_handler.u_decision.store_tuple[931]``). The comparison's own
session reads the project constraints in the open timer at one corner, and
picks ``u_miss_handler.u_pending_table.entry_valid[139]``. At SS both pins
lie within 0.03 ps of the mean arrival taken midway between early and late
(333.70 ps), read in the open timer on the hand-off files at SS: the
hand-off pin arrives at 307.50 ps early and 359.85 ps late, the timer's own
pick at 308.84 and 358.57 ps. Input paths count from the reference pin's
late arrival, so they read 1.28 ps worse with the hand-off constraints,
which is the difference that the comparison found (2.15 ps in shift, whose
own pick was not read). Release 1.0 read 0.58 ps at most. Hold and the bank's comparisons stay within 0.76 ps. A rule that
picks the reference by its late arrival at SS and its early arrival at FF,
or one hand-off constraint file for each corner, may close the gap; neither
was tried in this run.
