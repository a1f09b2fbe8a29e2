Release run 6
=============

Commit 505e496 holds release 1.4: both grades' slices laid out again from
the RTL of slice repair 1, with the banks of release 1.3. A fresh clone of
it beside the working checkout, with ``build`` a link to an empty folder,
ran the release command on 8 threads:

.. code-block:: text

   git clone <repository> frc && cd frc
   git checkout 505e496
   make -k signoff SIGNOFF_ARGS=--release

It built both grades' banks and slices, signed off all four configurations
with the release bars, and ran the project's checks and both hand-off sets.
make ended with exit 0 after 89 minutes (peak memory of one process
21.9 GB). ``signoff/pending`` was empty. This run makes release 1.4.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS frc_bank: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS frc_slice: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS frc_bank_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS frc_slice_1200: 31 passed; not applicable: frozen, antenna, faults

Every figure of the four reports equals that of slice repair 1's run in the
working checkout, whose ``--record`` wrote ``runs/signoff.csv``.

=============================  ==================  ==================
figure                         1.06 GHz            1.2 GHz (grade)
=============================  ==================  ==================
clock                          943 ps              833 ps
bank setup / hold (ps)         +75.8 / +3.2        +53.2 / +1.9
slice setup / hold (ps)        +30.9 / +1.2        +11.8 / +5.6
flat setup func, bist (ps)     +16.3, +11.3        +2.7, +1.0
flat hold (ps)                 +5.1                +5.1
SLVT share, bank / slice       0% / 0%             2.47% / 25.33%
synthesized cells, bank        23,971              24,045
synthesized cells, slice       24,575              24,412
placed cells, bank / slice     28,257 / 35,049     28,332 / 36,686
hold buffers, bank / top       544 / 761           711 / 1,129
workload power, bank / slice   42.2 / 205.6 mW     47.9 / 234.0 mW
static drop, bank / slice      0.18% / 2.01%       0.19% / 2.27%
DRC violations (sign-off)      0                   0
=============================  ==================  ==================

The flat figures are those of the project's flat timing report, and the
hold buffer counts those of its hold buffer check. Flat timing's earliest
bank input at FF is 38.8 ps after the bank's mean clock at 1.06 GHz (BIST)
and 46.5 ps at 1.2 GHz (lookup), against the 15 ps budget.

Project checks and hand-off
---------------------------

The project's checks passed on the layouts of both grades, each bad input
failing as it must: scan shift of every chain (longest 568 flops), final
layout checks (SLVT share, utilization, channels), flat timing in func,
bist and shift at SS and FF, the clock report, capture timing, hold buffers
and the reset check, and at the grade the pin comparison (788 of 788
signal pins equal). Each hand-off set holds 34 files, and each constraint
comparison passed at 0.00 ps. The checksums of both sets equal those of
the working checkout's run. The banks' files equal release 1.3's (release
runs 4 and 5).

====================================  ==================  ==================
file                                  1.06 GHz            1.2 GHz (grade)
====================================  ==================  ==================
``frc_bank/frc_bank.v``               ea9fa65ca3f79309    ec7d80a32c541cf5
``frc_bank/frc_bank.spef``            1d5f1ab0719d5843    62955b98acb747be
``frc_bank/frc_bank.lef``             9c7880dc0da76750    b6e7ddf5503474c1
``frc_bank/frc_bank_slow.lib``        3aa7ff29bc081584    5f64e03bd23c3b75
``frc_bank/frc_bank_typical.lib``     0d5c8691d45837f3    898ad2dde2c737ae
``frc_bank/frc_bank_fast.lib``        e1926ea3f1dd5125    4de4986056d91d47
``frc_slice/frc_slice.v``             76202cbfec22da8c    5da71afaceb53bac
``frc_slice/frc_slice.spef``          99525e2900a302cb    5a698dbd7bf240ab
``frc_slice/frc_slice.lef``           2cad736c04759a21    c1ecaac8d5a3e160
``frc_slice/frc_slice_slow.lib``      7d254d8e22059d68    0dfa3510435b6a7d
``frc_slice/frc_slice_typical.lib``   da91824241c03438    466192391008f3b2
``frc_slice/frc_slice_fast.lib``      ff643271b215069f    f0264356b71bc5af
====================================  ==================  ==================

The sha256 columns give the first 16 digits. The grade's slice LEF equals
release 1.3's grade LEF.

CI
--

A fresh clone of commit 331e811, whose later commits change documents only,
ran ``.ci/run`` with an empty HOME on the same machine in 18.6
minutes (exit 0), after this run.

Not checked
-----------

The worst paths of the grade's flat timing (+1.0 ps in bist, at a pending
table entry's clock-gate enable) were not traced against the slice's own
sign-off (+11.8 ps). ECO 1's configuration ``frc_slice_eco1`` was not run:
its stage starts from the routed slice of release 1.1, which this commit no
longer builds.
