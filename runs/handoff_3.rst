Hand-off 3
==========

The hand-off set with one constraint file per level, mode and corner, built
in the working checkout at commit 34260c4 on the layouts of hold recovery 1
(run 11), the layouts that release run 2 built again with equal figures.
Only the constraint files, the comparison, flat timing and the manifest
were made again; the layouts, netlists, parasitics and views were those of
the earlier build.

.. code-block:: text

   make -j4 handoff
   make handoff-bad

Each constraint file is written in a session that loads only the libraries of
its corner, so each port delay refers to the register nearest the mean
clock arrival at that corner. Release run 2 had one file a mode, written in a
session of three corners, and its slice constraints read the port paths
1.27 ps (func, bist) and 2.15 ps (shift) off the project's at SS. The
reference pins that the writer chose (from its logs, ``handoff_sdc:
reference pin``):

.. code-block:: text

   frc_bank   func, bist  slow     u_queue.g_entry[2].tag_word_q[10]
                          typical  g_way[2].tag_word[24]
                          fast     s6_direct_result[1]
              shift       slow     g_way[2].tag_word[8]
                          typical  u_select.rsp_result[46]
                          fast     u_select.rsp_result[35]
   frc_slice  func, bist  slow     u_miss_handler.u_closing_table.g_entry[3].stored_result[38]
                          typical  u_miss_handler.u_decision.store_tuple[615]
                          fast     u_miss_handler.u_filters.queue_group[2][10]
              shift       slow     u_slots.response_hit[10]
                          typical  u_miss_handler.u_decision.store_handle[369]
                          fast     u_miss_handler.u_fifo.mis_data[111]

Release run 2's three-corner file for the slice in func referred every port
delay to ``u_miss_handler.u_decision.store_tuple[931]``, and the open
OpenROAD picked ``u_miss_handler.u_pending_table.entry_valid[139]`` from the
project constraints at SS alone. That session is the comparison's project
session, which this change leaves as it was, so at SS in func the writer and
the timer still refer to different registers; how far the writer's new pick
lies from the mean was not measured. The difference that remains is the one
in the table below.

Constraints of one mode and corner against the project's constraints, each
level timed on the set's files alone by the open OpenROAD
(``build/handoff/sdc_comparison.rpt``):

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

The slice's port paths now differ by at most 0.83 ps, within the bound of
1.0 ps but near it: the bound holds because the two registers' late arrivals
at SS lie closer than before, not because the writer picks the timer's
register.

Flat timing (``build/handoff/flat_timing.rpt``): setup +15.9 ps (func),
+15.8 ps (bist), +2751.4 ps (shift) at SS, hold +5.1 ps in every mode at FF,
no failing end. The manifest lists 34 files: at each level three Liberty
views, the LEF, netlist, parasitics and nine constraint files, the bank's
and the slice's GDS (the ``frc_bank`` cell of the slice's GDS equal to the
bank's own), the comparison and flat timing. ``make handoff-bad`` ended with
exit 0: the writer failed on budgets from the ideal clock edge, the
comparison on an input budget raised by 60 ps (port paths 59.68 ps apart),
and the manifest on a changed bank layout, a missing file and SRAM cells
that no list allows.

Not checked: the typical corner's files are written but not compared, and
no timer other than the open OpenROAD read the files.
