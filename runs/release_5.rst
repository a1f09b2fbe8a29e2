Release run 5
=============

Commit 48b07ab holds release 1.2 and the 1.2 GHz grade. A fresh clone of it
beside the working checkout, with ``build`` a link to an empty folder, ran
the release command on 8 threads:

.. code-block:: text

   git clone <repository> frc && cd frc
   git checkout 48b07ab
   make -k signoff SIGNOFF_ARGS=--release

It built release 1.2's bank, slice and ECO 1, the grade's bank and slice,
signed off all five configurations with the release bars, and ran the
project's checks and both hand-off sets. make ended with exit 0 after
102 minutes (peak memory 21.9 GB). ``signoff/pending`` was empty. This run
makes release 1.3.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS frc_bank: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS frc_slice: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS frc_slice_eco1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS frc_bank_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS frc_slice_1200: 31 passed; not applicable: frozen, antenna, faults

Both grades
-----------

Figures of sign-off's reports in this run (setup at SS in func, hold at FF
in the worst mode) and of the flat timing of the project's checks. The hold
buffer counts were not read from this run's logs: they are those of release
run 4 (1.06 GHz) and grade 1200 run 1 (1.2 GHz), whose sign-off figures this
run repeats.

=============================  ==================  ==================
figure                         1.06 GHz (1.2)      1.2 GHz (grade)
=============================  ==================  ==================
clock                          943 ps              833 ps
bank setup / hold (ps)         +76 / +3            +53 / +2
slice setup / hold (ps)        +21 / +4            +25 / +3
flat setup / hold (ps)         +15.5 / +5.1        +16.2 / +5.1
SLVT share, bank / slice       0% / 0%             2.47% / 20.38%
synthesized cells, bank        23,971              24,045
synthesized cells, slice       24,614              24,326
placed cells, bank / slice     28,257 / 34,450     28,332 / 35,642
hold buffers, bank / top       544 / 749           711 / 915
cell area, bank / slice (um2)  4,229 / 5,404       4,289 / 5,479
utilization, bank              55.6%               55.9%
workload power, bank / slice   42.2 / 205.3 mW     47.9 / 233.8 mW
static drop, bank / slice      0.18% / 2.01%       0.19% / 2.27%
DRC violations (sign-off)      0                   0
=============================  ==================  ==================

Sign-off's report gives slack in whole ps (0.001 ns); the flat figures are
those of the project's flat timing report. The grade's worst paths and its
layout pictures (``runs/frc_bank_1200_routed.png``,
``runs/frc_slice_1200_routed.png``) are those of grade 1200 run 1; this run
gave the same slack figures, and its paths were not read again.

Project checks and hand-off
---------------------------

The project's checks passed on the layouts of both grades, each bad input
failing as it must, and flat timing passed in func, bist and shift at SS
and FF on each. Each hand-off set holds 34 files. The grade's hand-off
checksums:

====================================  ==================
file                                  sha256 (first 16)
====================================  ==================
``frc_bank/frc_bank.v``               ec7d80a32c541cf5
``frc_bank/frc_bank.spef``            62955b98acb747be
``frc_bank/frc_bank.lef``             b6e7ddf5503474c1
``frc_bank/frc_bank_slow.lib``        5f64e03bd23c3b75
``frc_bank/frc_bank_typical.lib``     898ad2dde2c737ae
``frc_bank/frc_bank_fast.lib``        4de4986056d91d47
``frc_slice/frc_slice.v``             951388a9ac5e3f21
``frc_slice/frc_slice.spef``          d8a092e563119a25
``frc_slice/frc_slice.lef``           c1ecaac8d5a3e160
``frc_slice/frc_slice_slow.lib``      51f1b22d99144b7a
``frc_slice/frc_slice_typical.lib``   9f7bd409f982ed12
``frc_slice/frc_slice_fast.lib``      b5f763df3a6b4336
====================================  ==================

CI
--

A fresh clone of commit 48b07ab ran ``.ci/run`` with an empty HOME on the
same machine in 20 minutes (exit 0), beside the start of this run.

Not checked
-----------

Release 1.2's hand-off checksums of this run were not compared with release
run 4's. The hold buffer counts and worst paths were not read again (above).
