Release run 3
=============

Commit e5db735 holds the recovered layouts' flow, the records of bank
sign-off 6 and slice sign-off 3, and hand-off constraints written one file a
level, mode and corner. A fresh clone of it beside the working checkout,
with ``build`` a link to an empty folder, ran the release command on 8
threads:

.. code-block:: text

   git clone <repository> frc && cd frc
   git checkout e5db735
   make -k signoff SIGNOFF_ARGS=--release

It built both levels from the committed files, and both whole sign-off runs
ended in SIGNOFF PASS with the release bars, every recorded figure equal to
the record. The project's checks and the hand-off set passed, each bad input
failing as it must, and make ended with exit 0 after 96 minutes (peak
memory 21 GB). ``signoff/pending`` was empty. This run makes release 1.1.

Bank
----

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  crossings    6 of 6 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  macros       11 of 11 items passed, 244 s
   PASS  bench        15 of 15 items passed, 244 s
   PASS  parasitics   3 of 3 items passed, 251 s
   PASS  electrical   19 of 19 items passed, 254 s
   PASS  corners      14 of 14 items passed, 254 s
   PASS  slack        54 of 54 items passed, 259 s
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  lvs          7 of 7 items passed, 300 s
   PASS  exceptions   3 of 3 items passed, 892 s
   PASS  constrained  26 of 26 items passed, 893 s
   PASS  clocks       15 of 15 items passed, 893 s
   PASS  routing      6 of 6 items passed, 894 s
   PASS  sdc          29 of 29 items passed, 895 s
   PASS  gatesim      24 of 24 items passed, 914 s
   PASS  drc          3 of 3 items passed, 970 s
   PASS  power        3 of 3 items passed, 1028 s
   PASS  mutants      2 of 2 items passed, 1040 s
   PASS  ir           2 of 2 items passed, 1131 s
   PASS  rtl          7 of 7 items passed, 1146 s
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
   PASS  rebuilt      4 of 4 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 137 s
   PASS  crossings    6 of 6 items passed, 248 s
   PASS  coverage     3 of 3 items passed, 277 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  bench        15 of 15 items passed, 301 s
   PASS  parasitics   3 of 3 items passed, 315 s
   PASS  electrical   19 of 19 items passed, 315 s
   PASS  corners      14 of 14 items passed, 327 s
   PASS  slack        54 of 54 items passed, 328 s
   PASS  macros       19 of 19 items passed, 377 s
   PASS  gatesim      24 of 24 items passed, 743 s
   PASS  routing      6 of 6 items passed, 792 s
   PASS  power        3 of 3 items passed, 1004 s
   PASS  rtl          7 of 7 items passed, 1058 s
   PASS  exceptions   3 of 3 items passed, 1156 s
   PASS  constrained  26 of 26 items passed, 1157 s
   PASS  clocks       15 of 15 items passed, 1157 s
   PASS  sdc          29 of 29 items passed, 1159 s
   PASS  lvs          7 of 7 items passed, 1190 s
   PASS  ir           2 of 2 items passed, 1276 s
   PASS  mutants      2 of 2 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 2428 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS frc_slice: 31 passed; not applicable: frozen, antenna, faults

Figures
-------

From each level's sign-off report of this run, equal to those of bank
sign-off 6 and slice sign-off 3 (``runs/signoff.csv``):

======================================  ==================  ===================
figure                                  frc_bank            frc_slice
======================================  ==================  ===================
setup slack, SS, worst mode             +75.8 ps            +19.1 ps
hold slack, FF, worst mode              +3.2 ps             +3.7 ps
port register skew                      15.2 ps             17.3 ps
clock latency, clock slew               247.8 ps, 27.9 ps   336.7 ps, 28.2 ps
workload power                          42.2 mW             205.3 mW, banks in
static drop                             0.18%               2.01%
die                                     204.336 x 112.320   469.260 x 234.630
utilization                             55.6%               90.7% with the
                                                            banks' outlines
synthesized and placed cells            23,971 and 28,257   24,648 and 34,425
wire length                             368,988 um          492,794 um
coverage, lines and branches            98.7% and 100%      100% and 100%
mutants caught, all and control         93.3% and 90%       96.7% and 95%
======================================  ==================  ===================

The bank's surviving mutants are 1, 16, 93 and 103 and the slice's 28 and
102, as in release run 2. Sign-off's follow-up on the slice's survivors did
not finish (a proof was killed with exit -9, and a search passed its
time-out). The slice's DRC ran on 226 of the die's 1,128 windows, as
sign-off draws them.

Hold buffers (``make hold-buffers``): 544 in the bank (port registers 110,
scan links 390, SRAM pins 5, other 39) and 749 at the top (port registers
134, scan links 328, SRAM pins 281, bank pins 1, other 5).

Worst paths
-----------

From this run's sign-off reports (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of each level) and flat timing
(``build/flat/final/func_setup.paths`` and ``func_hold.paths``), by
``scripts/path_excerpts.py``, with the largest three stage delays in ps:

.. code-block:: text

   bank, setup, func, SS
   +75.8  u_repair.pending_tag_syndrome[6] to u_queue.g_entry[0].tag_word_q[1], 14 stages; FAx1 124.0, SDFHx1 82.8, AO332x1 80.7
   +80.4  u_repair.pending_tag_syndrome[6] to u_queue.g_entry[2].tag_word_q[1], 13 stages; FAx1 124.0, SDFHx1 82.8, AO332x1 80.7
   +87.9  u_repair.pending_tag_syndrome[6] to u_queue.g_entry[2].tag_word_q[3], 15 stages; SDFHx1 82.8, FAx1 82.5, FAx1 70.2
   bank, hold, func, FF
   +3.2   g_way[1].u_check.result_data[22] to u_queue.g_history[0].result_q[36] SI, QN straight to SI
   +3.2   u_queue.g_entry[2].result_word_q[60] to u_queue.g_history[2].result_q[44] SI, QN straight to SI
   +3.3   u_select.rsp_result[30] to u_queue.g_history[1].result_q[52] SI, QN straight to SI
   slice, setup, func, SS
   +19.1  rst_n to u_header.hdr_ready, 8 stages; AND3x2 74.2, AO32x2 59.1, HB4xp67 58.6
   +22.1  rel_ready to u_miss_handler.u_result_path.s2_tail[1], 12 stages; OA331x2 58.4, AO222x2 54.2, OA332x2 49.9
   +25.9  rel_ready to u_miss_handler.u_result_path.s2_tail[5], 14 stages; OA331x2 50.8, AO332x1 47.2, BUFx12f 44.9
   slice, hold, func, FF
   +3.7   u_miss_handler.u_decision.node_write_valid to the node store SRAM, 5 stages; SDFHx1 28.9, OR2x4 26.9, BUFx2 17.2
   +4.0   u_miss_handler.u_decision.store_tuple[1112] to store_tuple[449] SI, QN straight to SI
   +4.0   u_miss_handler.u_decision.store_tuple[1501] to store_tuple[1085] SI, QN straight to SI
   flat, setup, func, SS
   +15.9  rst_n to u_header.hdr_ready, 8 stages; AND3x2 75.1, AO32x2 60.6, HB4xp67 59.2
   +20.9  u_bank0/reset_n_q to test_scan_out[7], 10 stages; SDFHx1 78.5, INVx1 58.6, BUFx2 43.6
   +21.8  rst_n to u_miss_handler.u_fifo.mis_valid, 7 stages; HB4xp67 77.4, OA211x2 71.4, BUFx3 56.2
   flat, hold, func, FF
   +5.1   u_bank2/u_queue.g_history[1].tuple_q[94] to g_history[0].tuple_q[93] SI, QN straight to SI
   +5.1   the same link in u_bank0
   +5.1   the same link in u_bank1

These are the paths of hold recovery 1 (run 11), since the layouts are the
same. The bank binds on the repair syndrome's path into the queue's tag
words through three full adders, of which the last takes 124 ps; a register
after the syndrome decode or a faster adder would move it. The slice and flat
timing bind on ``rst_n`` to the header's ready flop, through a 59 ps
``HB4xp67`` that serves the port's minimum input delay of 0 ps; a minimum
input delay for ``rst_n`` derived as the bank's were, or a reset register
nearer the west edge, would move it. Hold at both levels and flat binds on
scan links without a hold cell, and at the top on the node store's write
enable, each within the 5 ps repair margin less the extraction spread.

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

Hand-off set
------------

.. code-block:: text

   level     mode  corner check WNS project WNS hand-off   diff failing project failing hand-off ports diff  timed inputs  result
   frc_bank  func  slow   setup       72.68        72.68   0.00               0                0       0.32         11060  PASS
   frc_bank  func  fast   hold         5.06         5.06   0.00               0                0       0.51         11060  PASS
   frc_bank  bist  slow   setup       72.68        72.68   0.00               0                0       0.32         11060  PASS
   frc_bank  bist  fast   hold         5.06         5.06   0.00               0                0       0.51         11060  PASS
   frc_bank  shift slow   setup      902.05       902.11   0.06               0                0       0.06         16181  PASS
   frc_bank  shift fast   hold         5.06         5.06   0.00               0                0       0.26         16181  PASS
   frc_slice func  slow   setup       17.13        16.30   0.83               0                0       0.83         15268  PASS
   frc_slice func  fast   hold         5.06         5.06   0.00               0                0       0.79         15268  PASS
   frc_slice bist  slow   setup       17.13        16.30   0.83               0                0       0.83         15268  PASS
   frc_slice bist  fast   hold         5.06         5.06   0.00               0                0       0.79         15268  PASS
   frc_slice shift slow   setup     3317.14      3317.90   0.76               0                0       0.76         22089  PASS
   frc_slice shift fast   hold         5.06         5.06   0.00               0                0       0.23         22089  PASS

   result PASS

The manifest lists 34 files. The constraint files, Liberty views, LEF,
netlists and parasitics have the same checksums as those of hand-off 3,
built in the working checkout; only the two GDS files and flat timing's
report (which carries run times) differ. Read record by record, the bank's
GDS differs only in the library header and the 111 cell headers, which
carry the time of writing; the slice's GDS was not read so. The ``frc_bank`` cell of the slice's GDS equals the bank's own GDS.
Not checked: the typical corner's constraint files are written but not
compared, and no timer other than the open OpenROAD read the set.
