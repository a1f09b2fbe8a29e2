Bank clock tree 2
=================

This run rebuilt the tree of the placed bank and timed it at the slow and the
fast corner together, to find the settings for the flow before any change.

The -162.5 ps of bank clock tree 1 comes from timing the tree with the port
budgets of the ideal clock. Timed that way, the same tree misses on the
outputs by the full insertion delay:

.. code-block:: text

   ins_ready (output)      349.00  511.51 -162.51 (VIOLATED)
   bist_fail[4] (output)   349.00  495.57 -146.57 (VIOLATED)
   ins_wait (output)       349.00  480.67 -131.67 (VIOLATED)

Once the constraints are read again with the tree in place, the budgets count
from the mean arrival, and the worst path before repair is -15.7 ps, between
registers (``s5_tuple[53]`` to ``s6_direct_result[15]``).

The 199.5 ps of setup skew in run 1 is not spread among the registers. The
stock tree reaches every register within 252.6 to 269.6 ps (17.0 ps of skew)
at the slow corner, and the SRAM clock pins at 267 to 280 ps, inside that
range. The skew report pairs the latest register with the clock pin of a
clock gate (``u_queue.g_entry[3].u_gate``), which the tree reaches at 101 ps
because a subtree of about 180 ps hangs below each gate. That is the setup
window of the gate enables, which timing repair closes.

Each setting was tried on the same placement, with the post-tree repair at
both corners:

==============================================  ==========  =========  =========  ============
tree settings                                   latency     setup      hold       hold buffers
                                                (ps)        (ps)       (ps)
==============================================  ==========  =========  =========  ============
stock                                           252.6-269.6  +81.4      +10.0      3,131
clock wires valued as M5                        252.6-269.6  +81.4      +10.0      3,131
skew limit 30 ps, BUFx12 root and tree          284.1-310.9  +65.5      +10.0      3,263
skew limit 50 ps                                252.6-269.6  +81.4      +10.0      3,131
skew limit 30 ps, hold margin 5 ps              252.6-269.6  +69.2      +5.4       2,918
==============================================  ==========  =========  =========  ============

Hold margin is 10 ps unless stated. Valuing clock wires as M5 changed
nothing, because the estimate already prices the clock trunks by the layers
they will be routed on. The larger buffers made the tree later and cost 16 ps
of setup. The flow keeps the stock buffers with a skew limit of 50 ps, which
leaves this tree as it is and bounds what timing repair may do to it later.

Before repair, 2,091 endpoints missed hold at the 10 ps margin. Most of them
are port registers (``lkp_tuple_q``, ``ins_data_q`` and the like, up to 33 ps
short) and scan inputs fed straight from the previous flop of a chain (up to
13 ps short at the fast corner).
