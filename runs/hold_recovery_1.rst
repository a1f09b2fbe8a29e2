Hold recovery 1
===============

Release 1.0 carries 5,951 hold buffers in each bank and 5,928 at the top.
The count of its layouts (project checks 2) put 58% of the bank's and 76% of
the top's on scan links and 15% of the bank's behind its input ports, and
most repaired paths ended 20 to 50 ps above the required hold time. The
router's logs of the bank in a rebuild of release 1.0 on this machine, whose
bank held the release's 5,951 buffers, show why. The repair after detailed
routing found 14 ends under its 10 ps margin and still inserted 1,294
buffers, because it pads every end that meets hold narrowly. The repairs
after the clock tree (3,393 buffers) and after global routing (1,264) did
the same on estimated wires.

Changes, in the order of the runs:

#. Hold is repaired once, on the extracted routes after detailed routing,
   only at ends under the margin and only up to it, with every corner
   loaded and one round for each mode (specification, section Hold repair).
   The clock tree and global routing stages repair setup only.
#. Each scan chain and segment is linked again after the clock tree, latest
   clock first (specification, section Scan). Its first and last flops and
   its length stay those of the placement stitch.
#. The bank's inputs get a minimum delay of 15 ps after the mean clock in
   every mode, from the earliest arrival of 27.7 ps that flat timing of
   release 1.0 showed (specification, section Bank budgets).
#. The bank is sized again at 56% with the growth of the recovered bank,
   and the slice follows at 2:1.

Runs
----

Every run went from synthesis to the routed database on 7 or 8 threads.
Setup and hold are the router's figures at the end of its routed repair,
and hold buffers are ``make hold-buffers`` on the final layout.

===  ==============================================  =====  ===========  ===================================
run  change                                          bank   bank setup   slice
                                                     hold   at SS (ps)
                                                     cells
===  ==============================================  =====  ===========  ===================================
1    one routed repair to 3 ps, scan order           587    +107.8
2    bank minimum input delay 15 ps                  509    +100.3
3    new outline (growth 1.099)                      337                 447 hold cells; flat BIST hold
                                                                         -7.2 ps at the pending table's
                                                                         collar inputs
4    a routed round in BIST at the slice                    +86.2        setup -43 ps
5    chains built from their end                            +75.6        setup -22.5 ps at the pending
                                                                         table's clock gate enables
7    last flop nearest the end pin                          +102.3       setup -27.4 ps at global route
8    repairs before routing aim 40 ps beyond                             setup +1.1 ps
9    the stitch's last flop stays last               315    +72.1        setup -9.7 ps
11   margin 5 ps, macro halo 2 um at the slice       544    +72.1        setup +15.5 ps, hold +5.0 ps,
                                                                         749 hold cells
===  ==============================================  =====  ===========  ===================================

Run 1 alone took the bank from 5,951 hold buffers to 587, with hold at
+3.1 ps at FF in func and shift, +3.9 ps at SS and +1.3 ps at TT. In run 3
flat timing found BIST-only paths at the top that the functional round had
not repaired, so the routed repair runs one round for each mode.

Runs 4 to 7 linked each chain so that its last flop could lie anywhere in
its region, and ``test_scan_out[9]`` missed setup by 73.5 ps after the clock
tree. Taking the flop nearest the end pin as the last one (run 7) mended
that, but in the bank sign-off of that bank the workload failed on the final
netlist (``frc_front_slots.sv:206``). The end's pin had been moved to the new
last flop's output behind buffers that also fed logic, which changed the
function. From run 9 the stitch's last flop stays last and nothing but SI
pins moves, and sign-off's equivalence check passes.

The bank sign-off of run 9 passed with hold at +0.47 ps at FF, where the
router had left +3.09 ps. ``make hold-spread`` compared the two extractions
end by end:

.. code-block:: text

   3851 of 11060 ends under 20 ps in either extraction
   sign-off less flow: -4.86 to +3.92 ps, mean -0.48, 0.1% below -4.12
   most worse at sign-off: u_queue.g_history[2].set_q[3]$_DFF_P_/SI, 14.11 ps in the flow, 9.25 ps at sign-off

The margin is therefore 5 ps from run 11 on.

The slice's setup moved from run to run. Global routing of the new outline
first overflowed on 60,934 to 70,814 tracks (release 1.0: 25,972) and read
the pending table's clock gate enables, 19 logic levels from
``index_match``, 80 ps worse than after the clock tree. The placed picture
showed the top's cells packed into the middle of the spine: the platform's
10 um macro halo took 20 um of the 60.6 um spine beside the banks, and the
placer raised its target density from 0.6 to 0.81 (``GPL-0302``). With the
layout check's 2 um halo (run 11) the placer kept 0.6 at 46% of the free
area, the first overflow fell to 45,675 tracks, and the slice met setup by
15.5 ps with the repairs before routing still aiming 40 ps beyond.

Counts
------

==============  ==========  ===========  ==========  ===========
cause           bank 1.0    bank run 11  top 1.0     top run 11
==============  ==========  ===========  ==========  ===========
port registers  862         110          139         134
scan links      3,481       390          4,484       328
SRAM pins       275         5            963         281
bank pins       0           0            3           1
other           1,333       39           339         5
total           5,951       544          5,928       749
==============  ==========  ===========  ==========  ===========

The 1.0 columns are the count of project checks 2 on the release's layouts
(bank hold buffers 1, section Final layouts). The slice carries
4 x 544 + 749 = 2,925 hold buffers, against 29,732 in release 1.0.

The rebuild of release 1.0 on this machine gave 8,471 at the top (6,412 on
scan links, 1,254 at SRAM pins) with the bank as released (5,951 buffers in
96,410 instances, as in project checks 2), but its top is another netlist.
The bank had been built alone up to GDS, without its views, and the slice's
synthesis takes the bank's slow view only if it exists already. The views
were made after synthesis, as inputs of the floorplan, so the rebuild's log
shows the top synthesized with each bank as a box without timing. It gave
24,762 standard cells, and its estimate met the 943 ps clock by 16 ps.
Release 1, whose bank sign-off and views come before the slice, synthesized
24,570. Every stage of the rebuild's slice ran afresh from synthesis, on 8
threads as in release 1. How many of the 2,543 extra buffers the other
netlist accounts for was not traced, since the slice of release 1.0 was not
rebuilt with the bank's views made first. The slice is now synthesized
against the committed slow view of the bank (design review, row R6-1), so
the order in which the levels are built no longer changes its netlist.

=======================  ==============================  ==============================
master                   bank run 11                     top run 11
=======================  ==============================  ==============================
``HB1xp67_ASAP7_75t_L``  442                             370
``HB2xp67_ASAP7_75t_L``  78                              126
``HB3xp67_ASAP7_75t_L``  4                               166
``HB4xp67_ASAP7_75t_L``  0                               53
``BUFx2_ASAP7_75t_L``    9                               25
``BUFx4_ASAP7_75t_L``    11                              9
=======================  ==============================  ==============================

What remains has these causes. In the bank, 390 buffers sit on scan links.
375 of them are on links between flops of different clock leaves, where
the 2 ps window of the order lets a link capture later than it launches,
and none is on a link between two flops of one leaf. The other 15 sit on the
first link of six chains, from the scan input port to the chain's latest
flop. 110 sit behind
input ports, whose 15 ps budget is still short of the registers' hold time
and the 5 ps margin at some pins, and 39 on D pins driven by logic. At the
top, 281 sit at SRAM inputs, 328 on scan links (the same two kinds as in the
bank), and 134 behind the top's own ports, whose minimum input delays are
0 ps. One buffer, on the scan enable's tree, counts under bank pins, so skew
across the bank boundary is no longer a cause.

Release 1.0's were mostly ``BUFx2``, ``HB1xp67``, ``HB2xp67`` and ``BUFx4``
(1,810, 1,581, 1,489 and 1,067 in the bank). At the top the SRAM pins keep
281 buffers, whose inputs need about 50 ps of hold at FF on the SRAMs'
typical view. Every remaining buffer's worst path lies within 50 ps of the
margin, and most within 20 ps.

Flat timing of run 11 passes in every mode, with the port reference taken
over the top's registers as the slice's own timing takes it:

.. code-block:: text

   mode   corner  check     WNS ps      TNS ps  failing  run s  result
   func   slow    setup       15.9         0.0        0     13  PASS
   func   fast    hold         5.1         0.0        0     12  PASS
   bist   slow    setup       15.8         0.0        0     11  PASS
   bist   fast    hold         5.1         0.0        0     13  PASS
   shift  slow    setup     2751.4         0.0        0     11  PASS
   shift  fast    hold         5.1         0.0        0     13  PASS

The project's other checks on run 11 passed (``make project-checks``
without the hand-off set): the scan shift simulation of the bank's 10 chains
(532 or 533 flops) and the slice's 50 (564 to 567), the final layout checks
(SLVT share 0.00% at both levels, bank utilization 55.61%, channels 9.984 um,
banks flush with the die edges), capture timing of every mode (shift hold
+5.1 ps at both levels) and the hold buffer count, each with its bad input
failing as it must. The layout check of the placed slice now also traces the
40 segments into their banks.

The earliest arrival of each bank input group, after the bank's mean
register clock, at FF in func (bist alike, shift 0.2 ps later), against the
budget of 15 ps: bist 28.4, clear 48.9, insert 40.3, lookup 25.0, reset
88.4 and test 20.0 ps.

=====================================  ===================  ===================
figure                                 release 1.0          run 11
=====================================  ===================  ===================
bank outline (um)                      204.336 x 114.480    204.336 x 112.320
bank die area (um2)                    23,392.4             22,951.0
bank utilization, floorplan, routed    not recorded, 56.4%  54.0%, 55.6%
bank cells, routed                     33,437               28,257
slice outline (um)                     477.900 x 238.950    469.260 x 234.630
slice die area (um2)                   114,194.2            110,102.5
spine, channels (um)                   69.228, 9.936        60.588, 9.984
top cells, routed                      not recorded         34,425
bank setup at SS, hold at FF (ps)      +98.7, +12.0         +75.8, +3.2
slice setup at SS, hold at FF (ps)     +27.3, +11.5         +19.1, +3.7
bank, slice workload power (mW)        42.5, 206.7          42.2, 205.3
bank, slice static drop                0.18%, 2.01%         0.18%, 2.01%
=====================================  ===================  ===================

The release 1.0 column takes the bank's cells from bank sign-off 5 and its
utilization, slack, power and drop from release 1. Release 1.0's records
give neither the bank's utilization at the floorplan nor the top's routed
cells. The run 11 column's slack, power and drop come from bank sign-off 6
and slice sign-off 3.

Worst paths
-----------

From sign-off's reports of bank sign-off 6 (the bank of run 11), with the
largest three stage delays of each path in ps:

.. code-block:: text

   setup, func, SS
   +75.8  u_repair.pending_tag_syndrome[6] to u_queue.g_entry[0].tag_word_q[1], 14 stages; FAx1 124.0, SDFHx1 82.8, AO332x1 80.7
   +80.4  u_repair.pending_tag_syndrome[6] to u_queue.g_entry[2].tag_word_q[1], 13 stages; FAx1 124.0, SDFHx1 82.8, AO332x1 80.7
   +87.9  u_repair.pending_tag_syndrome[6] to u_queue.g_entry[2].tag_word_q[3], 15 stages; SDFHx1 82.8, FAx1 82.5, FAx1 70.2
   hold, FF (func and shift alike)
   +3.2   g_way[1].u_check.result_data[22] to u_queue.g_history[0].result_q[36] SI, QN straight to SI
   +3.2   u_queue.g_entry[2].result_word_q[60] to u_queue.g_history[2].result_q[44] SI, QN straight to SI
   +3.3   u_select.rsp_result[30] to u_queue.g_history[1].result_q[52] SI, QN straight to SI

The bank's setup binds on the repair syndrome's path into the queue's tag
words, through a chain of three full adders, the last of which takes 124 ps to
drive 3.6 fF with a 129 ps slew. It is the path that bound release 1.0 at about +99 ps, and a
register after the syndrome decode or a faster adder would move it. The
release 1.0 path from ``test_scan_in[7]`` through an ``HB1xp67`` on a long
wire is gone: that cell had been chosen after the clock tree on estimated
wires, and the routed repair chooses its cells on the routed loads. Hold
binds on scan links that carry no hold cell, which the router read at
+5 ps or more and sign-off 1.8 ps lower, within the spread of ``make
hold-spread``.

From slice sign-off 3 (the slice of run 11, banks by their views) and from
flat timing of run 11:

.. code-block:: text

   slice, setup, func, SS
   +19.1  rst_n to u_header.hdr_ready, 8 stages; AND3x2 74.2, AO32x2 59.1, HB4xp67 58.6
   +22.1  rel_ready to u_miss_handler.u_result_path.s2_tail[1], 12 stages; OA331x2 58.4, AO222x2 54.2, OA332x2 49.9
   +25.9  rel_ready to u_miss_handler.u_result_path.s2_tail[5], 14 stages; OA331x2 50.8, AO332x1 47.2, BUFx12f 44.9
   slice, hold, FF (func, bist and shift alike)
   +3.7   u_miss_handler.u_decision.node_write_valid to the node store SRAM, 5 stages; SDFHx1 28.9, OR2x4 26.9, BUFx2 17.2
   +4.0   u_miss_handler.u_decision.store_tuple[1112] to store_tuple[449] SI, QN straight to SI
   +4.0   u_miss_handler.u_decision.store_tuple[1501] to store_tuple[1085] SI, QN straight to SI
   flat, setup, func, SS
   +15.9  rst_n to u_header.hdr_ready, 8 stages; AND3x2 75.1, AO32x2 60.6, HB4xp67 59.2
   +20.9  u_bank0/reset_n_q to test_scan_out[7], 10 stages; SDFHx1 78.5, INVx1 58.6, BUFx2 43.6
   +21.8  rst_n to u_miss_handler.u_fifo.mis_valid, 7 stages; HB4xp67 77.4, OA211x2 71.4, BUFx3 56.2
   flat, hold, FF (func, bist and shift alike)
   +5.1   u_bank2/u_queue.g_history[1].tuple_q[94] to g_history[0].tuple_q[93] SI, QN straight to SI
   +5.1   the same link in u_bank0
   +5.1   the same link in u_bank1

The slice's setup binds on the reset input to the header's ready flop, whose
path holds an ``HB4xp67`` of 59 ps. That hold cell serves the port's minimum
delay of 0 ps, and a minimum input delay for ``rst_n`` derived as the bank's
were, or a reset register nearer the west edge, would move it. The next
paths run from ``rel_ready`` into the result path's stage 2, which bound the
placed slice before. Release 1.0's slice bound at +27.3 ps on the decision's
slot pointer to ``u_slots.response_result``, which now lies beyond the three
worst. Hold at both levels and flat binds on unbuffered scan links, and at
the top on the node store's write enable, within the 5 ps margin less the
extraction spread.

