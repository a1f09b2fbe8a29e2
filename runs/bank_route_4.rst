Bank routing 4 to 8
===================

A whole sign-off run of bank routing 3 failed on three counts that belong to
the layout. These runs mend them one at a time and end with run 8, which the
flow keeps.

Sign-off of run 3
-----------------

.. code-block:: text

   fail hold/shift/FF: -0.018545 ns (at least 0), g_way[0].u_result_sram.observe_wdata[3]$_DFF_P_/QN
        to g_way[1].result_word[52]$_DFF_P_/SI; 28 of 11535 endpoints miss
   fail drop/VDD: 0.71129 % (at most 0.6), 4.98 mV at clkbuf_leaf_0_clk (58.374, 52.65)
   fail drop/VSS: 0.748 % (at most 0.6), 5.24 mV at clkbuf_leaf_0_clk (58.374, 52.92)

Every hold miss starts at a collar observe flop. Those flops are clocked only
in test mode, so the flow, which held ``test_mode`` low, never timed their
links in the scan chains. Run 4 leaves ``test_mode`` free from the clock tree
on. Leaving ``test_scan_en`` free as well was tried and dropped, because it
timed the scan enable into the clock gates at the functional period (-14.4 ps
at the tree) for nothing, since shift runs at 5 ns.

The supply drop lay on the M2 rails between M5 straps 5.4 um apart. Run 4
halves the M5 pitch to 2.7 um. The flow's own analysis read the worst VDD
drop fall from 6.92 to 2.79 mV.

Sign-off of run 4
-----------------

Run 4 also repaired hold to 20 ps. Its sign-off met setup and hold in every
mode and corner (+94.3 ps setup at SS, +16.1 ps hold at FF), port register
skew (12.4 ps against 47.2 ps) and clock slew (30.4 ps at TT), and dropped
0.25% on each supply. One electrical item stayed open:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst rebuffer477/A 0.3513 ns (at most 0.32)

Sign-off extracts the routes itself, and the flow's extraction read these
pins under the limit. Run 5 keeps 20% of each slew limit in hand.

Hold after extraction
---------------------

Run 5 then read -0.7 ps of hold at the typical corner in shift mode on the
input ``lkp_tuple[9]``, whose register had no hold buffer. The same path read
+3.5 ps with the constraints that the flow carries from the clock tree, whose
reference register for the port budgets is 4 ps later, and at global
routing it read at least the 20 ps margin, since repair left it without a
buffer. Run 6 added the typical corner to the timed corners and
changed nothing. Run 7 repairs hold again on the extracted routes after
detailed routing, with a margin of 10 ps, and run 8 lowers the margin of the
earlier repairs from 20 to 10 ps.

Figures
-------

The figures are from the routed bank and its SPEF, the constraints read
afresh, one corner a session.

====================================  ==========  ==========  ==========
figure                                run 5       run 7       run 8
====================================  ==========  ==========  ==========
hold margin, tree and global route    20          20          10
hold margin, extracted routes                     10          10
setup, func SS (ps)                   +91.3       +92.3       +87.0
hold, func FF (ps)                    +2.7        +18.2       +13.2
hold, func TT (ps)                    +5.0        +27.6       +21.0
hold, shift FF (ps)                   +4.7        +18.2       +12.3
hold, shift TT (ps)                   -0.7        +24.5       +19.9
hold buffers                          7,314       7,571       6,260
detailed route faults                 0           0           0
area (um2)                            13,378      13,382      13,219
====================================  ==========  ==========  ==========

Global routing left no gcell edge short of tracks in any run.

Two whole sign-off runs of run 8 met setup and hold in every mode and corner
(+96.2 ps setup, +12.3 ps hold), with no slew, capacitance, clock, routing,
DRC, LVS or drop item failing (0.29% of drop). The second recorded its figures
in ``signoff.csv``. Every check that still failed did so only on its row of
the pending list, which now has nothing to wait for, except the coverage
check, whose ``hot_bank`` run of the slice testbench stopped at cycle 8522
("a held result was never released as cached").
