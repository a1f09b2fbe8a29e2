Reset hold cell 1
=================

Release 1.1's slice and flat timing bind on ``rst_n`` to ``u_header.hdr_ready``
through a 59 ps ``HB4xp67`` (release run 3, Worst paths). This run traced the
net tree of ``rst_n`` on the routed slice of that release (``6_final.odb`` with
the router's ``6_final.spef``). A scratch script, which is not kept in the
repository, ran in the router's timing shell on 4 threads, one session per
corner and mode,
loading as capture timing does: one corner's LVT kit libraries with the SRAM
views and the bank's views (``views/frc_bank``), the parasitics, the slice
constraints with propagated clocks, and the parasitics again.

The sessions were SS in func and bist, and FF in func, bist and shift.

These sessions give the header's path +15.9 ps and ``mis_valid``'s +21.8 ps at
SS, the figures of flat timing. Sign-off read +19.1 ps with its own
extraction, which was not read here. A first session that read the
constraints before the parasitics, as hold spread does, launched the port's
paths from a reference register 9.4 ps later at SS and gave the header +6.5 ps.

Tree
----

The port drives the hold cell alone, and the hold cell drives the input buffer,
so every load of ``rst_n`` sits behind it. Delays are in ps (cell only, worst
path through the cell, HB4 by edge as rise/fall).

=========  ============  =========  =========  =====================================
cell       instance      SS         FF         loads
=========  ============  =========  =========  =====================================
HB4xp67    hold22859     58.8/77.0  28.8/33.9  input364
BUFx3      input364      37.8       15.3       ``_42447_/A`` (AND3x2),
                                               ``u_reset.reset_n`` D, rebuffer1525
BUFx3      rebuffer1525  44.8       18.9       ``_42251_/B`` (AND3x1), rebuffer5260
BUFx3      rebuffer5260  47.2       20.4       ``_42156_/B``, ``_42159_/B`` (OA211x2),
                                               ``_42466_/D`` (AND4x1)
=========  ============  =========  =========  =====================================

Sinks
-----

The AND3x2 ``_42447_`` drives both the header's ready logic and
``u_reset.ports_open``. Slack in ps in func. The last column subtracts the hold
cell's FF delay of the same edge from each path's hold slack and is an estimate.

======================================  =============  ========  =======  ===============
endpoint                                sink pin       setup SS  hold FF  hold FF, no HB4
======================================  =============  ========  =======  ===============
u_reset.reset_n                         D              +250.7    +18.4    -15.5
u_reset.ports_open                      ``_42447_/A``  +184.6    +39.7    +5.7
u_header.hdr_ready                      ``_42447_/A``  +15.9     +107.5   +73.6
u_miss_handler.u_fifo.mis_valid         ``_42156_/B``  +21.8     +122.8   +94.0
u_miss_handler.u_release.rel_valid      ``_42159_/B``  +78.1     +95.4    +66.6
u_miss_handler.u_result_path.res_ready  ``_42466_/D``  +117.4    +78.9    +45.0
u_miss_handler.u_result_path.ev_result  ``_42251_/B``  +146.9    +62.9    +29.0
======================================  =============  ========  =======  ===============

Bist reads the same figures. Shift at FF reads each hold slack about 0.5 ps
lower, so that ``reset_n`` would fall to -16.0 ps and ``ports_open`` to +5.2 ps
without the cell.

By the 5 ps repair margin only ``u_reset.reset_n`` needs padding, about 21 ps
on the falling edge at FF. It takes ``rst_n`` straight from the input buffer,
and its clock arrives 27 ps later at FF than that of the register that the
port budgets refer to.
``ports_open`` clears the margin by less than 1 ps. The bypass would sharpen the
input buffer's input slew (7 ps instead of 12.5 ps at FF), and sign-off's
extraction reads the slice's hold ends up to 4.1 ps worse (slice hold spread 1),
so a small pad there is prudent. The setup-critical sinks, the header's ready
flop and ``mis_valid``, need no padding.

Answer
------

The cell is on the trunk, but only the ``u_reset.reset_n`` branch needs it, and
``ports_open`` needs a few ps at most. A hold cell between ``input364`` and
``u_reset.reset_n`` D, and a small one between ``_42447_/Y`` and
``ports_open`` D, would leave the header's path free. Both branches have more
than 180 ps of setup slack. The header's path would gain the cell's rising delay
at SS, about +59 ps (to about +75 ps in these sessions), and ``mis_valid`` about
+76 ps. Both are estimates from the cell delays, not a retimed layout. The
slice would then bind on ``rel_ready`` into ``s2_tail[1]`` (+22.1 ps at
sign-off) and flat timing on ``u_bank0/reset_n_q`` to ``test_scan_out[7]``
(+20.9 ps), so the worst slack would rise by only 3 to 5 ps.

Not checked: sign-off's extraction, the typical corner, setup in shift, and
timing with the cell removed or moved. Nothing in the layout was changed.
