Release run 4
=============

Commit 7134102 holds release 1.1's flow and sources, ECO 1 (``eco/eco1``)
with its stage and sign-off configuration, the committed Liberty views of
the slice after the ECO and the record of the ECO's first sign-off. A fresh
clone of it beside the working checkout, with ``build`` a link to an empty
folder, ran the release command on 8 threads:

.. code-block:: text

   git clone <repository> frc && cd frc
   git checkout 7134102
   make -k signoff SIGNOFF_ARGS=--release

It built both levels of release 1.1 from the committed files, signed them
off, made ECO 1 on the routed slice and signed it off with its own
configuration, then ran the project's checks and the hand-off set on the
release's layouts (the bank and the ECO's slice). All three sign-off runs
ended in SIGNOFF PASS with the release bars, every recorded figure within
the record, and make ended with exit 0 after 117 minutes (peak memory 22 GB).
``signoff/pending`` was empty. This run makes release 1.2.

Start
-----

The rebuilt slice of release 1.1 matched ``eco/eco1/start.sha256`` (netlists,
parasitics and DEF of both levels), and its LEF and Liberty views had the
checksums of release 1.1's hand-off set (ECO 1, section Start). The ECO's
netlist, DEF and parasitics equal, byte for byte, those of the ECO's run in
the working checkout.

Sign-off
--------

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS frc_bank: 30 passed; not applicable: frozen, antenna, levels, 
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS frc_slice: 31 passed; not applicable: frozen, antenna, faults

ECO 1, ``signoff/frc_slice_eco1.toml``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  bench        15 of 15 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  crossings    6 of 6 items passed, 236 s
   PASS  parasitics   3 of 3 items passed, 250 s
   PASS  electrical   19 of 19 items passed, 254 s
   PASS  macros       19 of 19 items passed, 262 s
   PASS  slack        54 of 54 items passed, 262 s
   PASS  corners      14 of 14 items passed, 270 s
   PASS  frozen       7 of 7 items passed, 286 s
   PASS  design       14 of 14 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 340 s
   PASS  routing      6 of 6 items passed, 542 s
   PASS  gatesim      24 of 24 items passed, 625 s
   PASS  power        3 of 3 items passed, 705 s
   PASS  ir           2 of 2 items passed, 799 s
   PASS  exceptions   3 of 3 items passed, 873 s
   PASS  constrained  26 of 26 items passed, 875 s
   PASS  clocks       15 of 15 items passed, 875 s
   PASS  sdc          29 of 29 items passed, 883 s
   PASS  rtl          7 of 7 items passed, 906 s
   PASS  lvs          7 of 7 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 2193 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS frc_slice_eco1: 32 passed; not applicable: antenna, faults

The frozen check's figures, against the bounds that the cone set before the
run (ECO 1): 0 cells moved, 0 resized, 34 added, 9 removed (the nine gates
under ``except``), 112 nets rerouted. Ports, pins, pin order, outline and
clock tree are unchanged.

Before and after
----------------

Release 1.1's column is the sign-off of the rebuilt start in this run (the
slice) and release run 3's flat timing.

======================================  ==================  ==================
figure                                  release 1.1         release 1.2
======================================  ==================  ==================
synthesized cells (top)                 24,648              24,614
placed cells (top)                      34,425              34,450
cells added, removed, moved             -                   34, 9, 0
nets rerouted                           -                   112
wire length (um), vias                  492,794, 431,047    493,097, 431,679
slice setup at SS (ps)                  +19.1               +21.4
slice hold at FF (ps)                   +3.7                +3.7
flat setup at SS, func and bist (ps)    +15.9, +15.8        +15.5, +15.5
flat hold at FF, every mode (ps)        +5.1                +5.1
workload power (mW)                     205.26              205.27
static drop                             2.01%               2.01%
DRC violations (sign-off)               0                   0
mutants, control mutants                96.7%, 95%          96.7%, 95%
======================================  ==================  ==================

The slice's setup slack rose by 2.3 ps because its port budgets refer to
another register near the mean clock arrival: ``store_handle[250]`` (clock
at 363.1 ps) before and ``entry_tail[16]`` (360.9 ps) after. Its worst path
is still ``rst_n`` to ``u_header.hdr_ready`` through the hold cell of design
review row R6-3, which the ECO did not touch. Flat timing, which takes its
reference over the top's registers, lost 0.4 ps on the port paths.

Project checks and hand-off
---------------------------

On the release's layouts: scan shift passed all 10 bank chains and all 50
slice chains (longest 567), the final layout checks found no failure at
either level, flat timing passed in every mode (table above), capture
timing passed at both levels, the hold buffers were 544 in the bank and 749
at the top, and the reset check on the patched RTL passed with resets of 4
and 1 cycles. Each bad input failed as it must.

The hand-off set holds 34 files. The constraints written by the open timer
time both levels exactly as the committed ones (0.00 ps in every mode at SS
and FF, equal endpoint counts), and the ``frc_bank`` cell of the slice's GDS
equals the bank's GDS. Release 1.2's hand-off checksums:

====================================  ==================  =====================
file                                  sha256 (first 16)   against release 1.1
====================================  ==================  =====================
``frc_bank/frc_bank.v``               ea9fa65ca3f79309    equal
``frc_bank/frc_bank.spef``            1d5f1ab0719d5843    equal
``frc_bank/frc_bank.lef``             9c7880dc0da76750    equal
``frc_bank/frc_bank_slow.lib``        3aa7ff29bc081584    equal
``frc_bank/frc_bank_typical.lib``     0d5c8691d45837f3    equal
``frc_bank/frc_bank_fast.lib``        e1926ea3f1dd5125    equal
``frc_slice/frc_slice.v``             d61f5f33b93e3f6f    changed by ECO 1
``frc_slice/frc_slice.spef``          c26e865e985b02ca    changed by ECO 1
``frc_slice/frc_slice.lef``           fca118dc5442f86c    equal
``frc_slice/frc_slice_slow.lib``      1061573e80720af4    ``test_scan_in[19]``
``frc_slice/frc_slice_typical.lib``   72cfb61537b3c9c3    ``test_scan_in[19]``
``frc_slice/frc_slice_fast.lib``      f305d8602da50f7f    ``test_scan_in[19]``
====================================  ==================  =====================

The three slice Liberty views equal the committed ones in
``views/frc_slice_eco1``. The constraint files were written by another
timer than release 1.1's, so none of them equals release 1.1's. The GDS files
carry the date of their writing, and the open timer wrote the library-cell
derates of the constraint files in another order than in the working
checkout's run (same lines, so the files compared equal once sorted), so
neither has a checksum that a rebuild repeats. Commit 9d0a6d9, after the
release, sorts those lines.

Not checked
-----------

The hand-off constraints were read by the open OpenROAD only, at SS and FF.
The ECO ran no timing repair, because no changed net fell below zero setup
or below the 5 ps hold margin. The ECO's mutant draw left survivors 28 and
102, those of release 1.1, and sign-off's follow-up on them did not finish
(no verdict, as in release run 3). Of the 50 mutants drawn, one lies in the
filter module (the scan detector's count) and none in the new compares,
which rest on the hand mutants of ECO 1 that CI runs.
