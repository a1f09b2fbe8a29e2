Grade 1200 run 1
================

These are the first layouts of the 1.2 GHz grade (``GRADE=1200``): the bank
from ``rtl/`` and the slice from ECO 1's patched copy, at 833 ps in func and
bist, with SLVT cells allowed in synthesis and every repair and LVT listed
first. Every run went from synthesis on 6 to 8 threads. Setup is at SS and
hold at FF, in the flow's own reports unless marked "s/o" (sign-off).

Trial at placement
------------------

Both levels were synthesized and placed at 833 ps before any other lever
was chosen. Synthesis estimated the period met with 3 ps (bank) and 2 ps
(slice) to spare, with 2,014 SLVT cells of the bank's 24,053. The worst
placed end of each group, ideal clocks:

==========  ==============================================  ==========
level       group (worst end)                               slack (ps)
==========  ==============================================  ==========
bank        ``u_queue`` (``g_entry[3].tag_word_q[3]``)      +59.4
bank        ``u_lru`` (``state[119][2]``)                   +67.0
bank        way checks (``g_way[1].u_check.tag_syndrome``)  +68.5
bank        ports (``bist_fail[1]``)                        +70.0
slice       ``u_pending_table`` (SRAM write data)           +54.3
slice       ``u_result_path`` (``s1_tail[3]``)              +56.2
slice       ``u_free_list`` (SRAM enable)                   +57.6
slice       ``u_slots`` (``response_result[10][12]``)       +61.4
slice       ports (``vrd_data[17]``)                        +70.0
==========  ==============================================  ==========

The three paths that the plan scaled from release 1.2 read far better than
their estimates, because SLVT cells took the logic on them:

===================================================  ===============  ===============
path                                                 scaled estimate  placed, SLVT
===================================================  ===============  ===============
bank repair syndrome to the queue's tag words        about -34 ps     +59.4 ps
slice ``rel_ready`` to ``u_result_path.s2_tail``     about -44 ps     +58.1 ps
slice ``rst_n`` to ``u_header.hdr_ready``,           about -32 ps     +94.3 ps
without the trunk hold cell
===================================================  ===============  ===============

SLVT was therefore the one lever, and no useful skew, floorplan change or
further attempt was needed.

Runs
----

===  =================================================  ==================  ==================  =====
run  change                                             bank setup / hold   slice setup / hold  SLVT
===  =================================================  ==================  ==================  =====
1    first routed layouts, slice pins placed freely     +51.1 / +4.5        +11.2 / +5.1        2.5% /
                                                        (s/o +53.2 / +1.9)                      19.7%
2    slice pins from release 1.2's LEF                  as run 1            +13.1 / +1.7        24.6%
                                                                            (s/o +24.7 / +3.3)
3    slice ports buffered and kept before placement     as run 1            +5.9 / +5.2         21.6%
                                                                            (s/o +13.1 / -0.3)
4    port buffers moved to their pins after global      as run 1            +16.2 / +8.1        20.4%
     placement, slice hold margin 8 ps                                      (s/o +24.7 / +3.3)
===  =================================================  ==================  ==================  =====

Run 1's bank is the grade's bank (``frc_bank_1200``, SIGNOFF PASS with
``--record``: 53.2 ps setup, 1.9 ps hold, 47.9 mW, drop 0.19%, 711 hold
buffers). Its slice placed the pins where the pin placer chose, 782 of 788
away from release 1.2's, so a chip would have needed another footprint for
the grade. Run 2 places every signal pin shape for shape from the committed
LEF of release 1.2, and the grade's project checks compare the two LEFs'
signal pins. Its sign-off failed two checks. ``electrical`` found
``rel_ready`` on logic with no buffer, because timing-driven placement had
taken out the buffer that port buffering put on it. ``sdc`` found no budget
for the scan ports in func and bist, where the limits bind them only in
shift. Run 3 buffers the ports in a hook ahead of placement and keeps the
nets between ports and buffers, and the constraints give the scan ports a
nominal 10% of the period outside in func and bist (slice specification,
section Port budgets at 1.2 GHz). Its sign-off read two kept port nets over
the slew limit (``input34/A`` 357 ps at SS, limit 320 ps), since placement
had pulled their buffers away from the pins and no repair could touch the
nets, and hold at ``hdr_data[25]`` to ``u_header.desc_type[1]`` 0.3 ps short.
Run 4 moves each port buffer next to its pin once global placement is done,
and repairs hold to 8 ps, the slice's own extraction spread measured on run
3 (see Hold spread). Its sign-off passed (see Sign-off).

The runs' worst setup ends in the flow's report differ. In run 3 it was
``mis_ready`` to the enable of ``u_fifo.u_output_gate``, whose clock gate is
clocked 144 ps before the registers that the port budgets refer to, so the
466 ps of the cores left that path about 130 ps inside the slice (+13.1 ps
at sign-off). In run 4 the worst ends are SRAM inputs behind hold cells.

Reset
-----

The routed repair put no hold cell on the trunk of ``rst_n`` in any run. Each
run gave ``u_reset.reset_n`` a cell of its own on its branch from the input
buffer, and run 4, whose repair kept 8 ps, gave ``u_reset.ports_open`` one
as well. Hold in ps at FF in func, and setup of the header's path at SS, from
the flow's parasitics:

===  ============================  ============  ===================  =====================
run  cells on the branches         ``reset_n``   ``ports_open``       ``hdr_ready`` setup
                                   hold          hold
===  ============================  ============  ===================  =====================
1    HB4xp67 on ``reset_n``        +12.6         +34.0                +71.8
2    HB3xp67 on ``reset_n``        +7.6          +8.1                 +105.9
4    HB4xp67 on ``reset_n``,       +18.8         +19.9                +96.6
     HB1xp67 on ``ports_open``
===  ============================  ============  ===================  =====================

Hold spread
-----------

Sign-off's extraction against the flow's, at FF in func, over the ends under
20 ps in either (``make hold-spread`` and ``hold-spread-slice`` of the
grade):

======================  =========  ==================  =====  ================
layout                  ends       sign-off less flow  mean   0.1% of ends
                                                              worse than
======================  =========  ==================  =====  ================
bank, run 1             4,424      -4.43 to +6.93 ps   -0.64  -3.91 ps
slice, run 3            4,756      -7.29 to +9.80 ps   -0.55  -4.89 ps
======================  =========  ==================  =====  ================

The bank's repair margin of 5 ps covers its spread and stays. The slice's
spread is wider than at 1.06 GHz (4.10 ps, slice hold spread 1), so the
grade's slice repairs to 8 ps. The end that sign-off read worst in run 3
(``u_header.desc_handle[16]``, SI) lost 7.3 ps, and the one that failed
(``hdr_data[25]``) is an input port path, which the spread report leaves out.

Sign-off
--------

``signoff run --record`` in the working checkout, on the bank of run 1 at
commit 0a3854f and on the slice of run 4 at commit e0cce11:

.. code-block:: text

   SIGNOFF PASS frc_bank_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS frc_slice_1200: 30 passed; not applicable: frozen, antenna, faults, record

======================  =============  ===============
figure                  bank           slice
======================  =============  ===============
setup at SS             +53.2 ps       +24.7 ps
hold at FF              +1.9 ps        +3.1 ps (shift)
synthesized cells       24,045         24,326
placed cells            28,332         35,642
power on the workload   47.9 mW        233.8 mW
static drop             0.19%          2.27%
clock latency (mean)    243 ps         330 ps
port register skew      15.2 ps        18.8 ps
======================  =============  ===============

Worst paths at sign-off, func:

=====  ======  ==============================================================  =========
level  check   path                                                            slack
=====  ======  ==============================================================  =========
bank   setup   ``u_repair.pending_tag_syndrome[1]`` to                         +53.2 ps
               ``u_queue.g_entry[3].tag_word_q[4]``
bank   setup   ``u_repair.pending_result_syndrome[0]`` to                      +63.3 ps
               ``u_queue.g_entry[3].result_word_q[7]``
bank   hold    ``u_queue.g_history[0].class_q[5]`` to                          +1.9 ps
               ``u_queue.g_history[1].class_q[5]``
slice  setup   ``u_filters.queue_head[0]`` to the rare-port SRAM               +24.7 ps
slice  setup   ``u_pending_table.buffer_valid[3]`` to the node-store SRAM      +30.3 ps
slice  hold    ``hdr_data[25]`` to ``u_header.desc_type[1]``                   +3.3 ps
=====  ======  ==============================================================  =========

The layouts (``runs/frc_bank_1200_routed.png``, ``runs/frc_slice_1200_routed.png``)
are those of the bank of run 1 and the slice of run 4.

The project's checks on these layouts (``make project-checks-1200``) passed
in 5.5 minutes: scan shift through all 10 bank chains and 50 slice chains,
the final layout checks (SLVT 2.47% in the bank and 20.38% in the slice,
utilization 55.87%, channels 9.984 um), capture timing, hold buffers (711 in
the bank and 915 at the top), the reset check, the placed layout checks,
the signal pins against release 1.2's LEF (788 equal), flat timing (setup
+16.2 ps in func and bist, hold +5.1 ps in every mode) and each check's bad
case. The grade's hand-off set (``make handoff-1200``, 34 files and the
manifest under ``build/g1200/handoff``) passed its constraint comparison
exactly (0.00 ps at both levels, every mode, SS and FF).

CI
--

A fresh clone of commit bfd09af ran ``.ci/run`` with an empty HOME in
20.5 minutes (exit 0), with the grade's lock and early checks at the end of
the other suites, which finished last. A clone of commit d9467c0, which
runs them as a fourth group on two threads and makes the ECO's patched copy
before the groups start, took 18.8 minutes (exit 0; the bank's mutants
993 s, the slice's 1,117 s). An earlier rehearsal of commit c5f3a52 failed
the grade's two new CI items: with no lock beside the clone, ``--only lock``
judged nothing and failed, and the slice's early run found no budget for
the scan ports in func and bist. Both were fixed before run 3.

Release 1.2 in this checkout
----------------------------

The grade changed files that release 1.2's levels also read: the
constraints (which now take the period and budgets from the grade), the
flow's configurations and make rules, and the ECO's wiring check, which
moved into a script of its own (design review R7-1). ``write_sdc`` of both
levels' constraints in every mode, on release 1.2's layouts, gave the same
files before and after. The bank and the slice of release 1.1 were then
rebuilt from synthesis with ``make final-bank final-slice`` and ECO 1 with
``make eco1-slice`` at 8 threads. The netlists, parasitics and DEF equal
those of release run 4 by checksum: the bank and slice pass
``eco/eco1/start.sha256``, and the ECO's ``6_final.v``, ``.spef`` and
``.def`` equal release run 4's. The ECO's stage read:

.. code-block:: text

   eco apply: 34 cells and 34 nets added, 9 cells swept, fill 292 out and 29 in, 87 nets rerouted
   eco wiring: 0 faults
   func: setup 108.0 -> 63.0 ps, hold 8.1 -> 18.6 ps

Their whole sign-off was not run again in this session.
