ECO 1
=====

ECO 1 makes the DNS filter reject source and destination ports 5353
(multicast DNS) and 5355 (LLMNR) as well as 53 (interface specification,
section Allocation filters). It was made on the routed slice of release 1.1,
as ``make eco1-slice`` does it (``eco/eco1``), first in the working checkout
and then in release run 4, on 8 threads, with byte-identical netlist, DEF and
parasitics (sha256 d61f5f33b93e3f6f, 5f444a7b004b027b and c26e865e985b02ca).
The bank is unchanged.

Start
-----

The start is the routed slice that ``make`` rebuilds from release 1.1's
files. Its netlists, parasitics and DEF have the checksums of release run 3,
which the stage compares before it touches the layout:

==============================  ================
file                            sha256 (first 16)
==============================  ================
``frc_slice`` netlist           0df14a0efac48b5f
``frc_slice`` parasitics        485632f2a2959011
``frc_slice`` DEF               14ea55d523992723
``frc_bank`` netlist            ea9fa65ca3f79309
``frc_bank`` parasitics         1d5f1ab0719d5843
==============================  ================

The LEF and Liberty views that release run 4 built from that start are
those of release 1.1's hand-off set (hand-off 3), file for file:

==============================  ================
file                            sha256 (first 16)
==============================  ================
``frc_slice.lef``               fca118dc5442f86c
``frc_slice_slow.lib``          b06bf45fbc0402fe
``frc_slice_typical.lib``       49513036d70523ec
``frc_slice_fast.lib``          9f86a3851fc52062
``frc_bank.lef``                9c7880dc0da76750
``frc_bank_slow.lib``           3aa7ff29bc081584
``frc_bank_typical.lib``        0d5c8691d45837f3
``frc_bank_fast.lib``           e1926ea3f1dd5125
==============================  ================

The slice's netlist synthesized against the committed bank view has the
same checksum as the one of release 1.1 (a84a1a33550c8d53).

Cone
----

The patched RTL was synthesized by the slice's own rule (24,614 standard
cells, against 24,648 for release 1.1, as sign-off counts them without the
four banks and five SRAMs). The cone of
``u_miss_handler.u_filters.dns_d1`` in that netlist, written before the
layout was touched, holds 34 cells (18 inverters, 14 AND3 to AND5, one
AO32 and one AO331) and 34 nets inside, and reads 32 boundary nets, the
outputs of ``u_result_path.s1_tuple[39:8]``. In the routed database the old
cone reached 70 cells through buffers and inverters that other logic shares.
Nine of them (five AND4, three AND5 and the AO32) fed ``dns_d1`` alone.

Stage
-----

.. code-block:: text

   eco cone: 1 registers, 34 cells, 34 nets inside, 32 boundary nets
   eco apply: old cone of 70 cells around (246.435, 91.206) um
   eco apply: 34 cells and 34 nets added, 9 cells swept, fill 292 out and 29 in, 87 nets rerouted

The 292 fill cells within 4 um of the old cone were taken out, the new cells
legalized there with every start cell locked, and 296 fill cells put back,
267 of them under their old names. Of the 87 nets with changed pins, 34 are
new and 53 existing. Detailed routing ended with no violation after five
iterations, and the wiring check found no fault. The router also rewired 16
neighbouring nets that the ECO did not touch. No clock net and no net of the
``rst_n`` tree (``rst_n``, the hold cell ``hold22859`` and ``input364``)
changed, so the ECO did not touch the hold cell of design review row R6-3.

Timing through the changed nets, worst over the three corners (ps):

=====  ================  ================
mode   setup, before     hold, before
       and after         and after
=====  ================  ================
func   108.0, 63.0       8.1, 18.6
bist   107.7, 62.8       8.1, 18.6
shift  4165.0, 4120.0    8.1, 18.6
=====  ================  ================

The setup loss is at ``_26047_/A``, an inverter of the old cone that other
logic still uses. It reads ``s1_tuple[26]`` directly from the flop, which now
also drives the new cone. No end fell below zero setup or below the 5 ps hold
margin, so no repair ran. The new cone's own end, ``dns_d1``, has 546 ps of
setup slack at SS in sign-off.

Sign-off
--------

The ECO's configuration ``signoff/frc_slice_eco1.toml`` includes the
slice's locked limits, names the patched copy as design and bench and the
resynthesized netlist as ``files.synth``, and freezes ports, pins, pin
order, outline, clock tree and placement against the start DEF, with the
nine swept gates under ``except``. Its first whole run, in the working
checkout with ``--record``, passed 30 checks and failed ``rebuilt``: the
slice's Liberty views differ from release 1.1's in the four constraint
tables of ``test_scan_in[19]`` (up to 3.51 ps at SS, from -96.42 to
-99.93 ps in the setup table for a rising input; the hold table moves from
182.68 to 185.85 ps), over the 1% that the check allows. The views of
release 1.2 are therefore committed under ``views/frc_slice_eco1``, and
``--only rebuilt`` then passed. The record holds that run's 17 main figures.

That port's buffers and nets were not rewired. The net behind its first
buffer, ``net1488``, keeps every wire, via and resistor, yet its capacitance
falls from 9.21 to 8.32 fF. Its 35.8 um wire on M7 ran between two nets
that the ECO rerouted, ``net3551`` for 8.7 um and ``net8363`` for 6.4 um on
the adjacent tracks, which coupled 0.88 and 0.65 fF to it. Both lost a pin
to the swept gates and now run elsewhere, and 0.64 fF of the 1.53 fF comes
back as coupling to wires further out and as capacitance to ground. Release
1.1's database with only those two nets taken out extracts 8.31 fF for
``net1488``. A second extraction of each database gave the same capacitance
for every net, and each of the 3,200 nets whose wires did not change but
whose capacitance did has a wire within 0.33 um of a rewired, added or
removed net, so the change comes from the layout and not from the
extraction (design review R7-2). Seven fill cells in the ECO's window came
back as plain fillers where they had been decap cells (28,703 decap cells
against 28,717); their effect on the supply was not examined.

=====================  ==============  ==============================
frozen figure          ECO 1           bound and its reason
=====================  ==============  ==============================
cells moved            0               0, start cells locked
cells resized          0               0, no repair
cells added            34              40, the cone and 6 for repair
cells removed          9               9, the old cone's own gates
nets rerouted          112             132, twice the cone's 66 nets
=====================  ==============  ==============================

Of the 112 nets, 34 are new, 9 were removed with the swept gates, and 69
existing nets were rewired: the 53 with changed pins and 16 neighbours.

Release run 4 ran the whole configuration with the release bars from a
fresh clone: SIGNOFF PASS with 32 checks passed (frozen 7 of 7, goals 12 of
12, record 19 of 19), antenna and faults not applicable. Setup at SS is
+21.4 ps against +19.1 ps for the frozen slice, because the port budgets
refer to another register near the mean clock arrival, hold at FF +3.7 ps,
power 205.3 mW, drop 2.01% and 0 DRC violations, as before.

On the ECO's layout, flat timing reads setup +15.5 ps in func and bist
(+15.9 and +15.8 ps before) and hold +5.1 ps in every mode, and scan shift,
the final layout checks, capture timing, the hold buffer count (749 at the
top, as before) and the reset check on the patched RTL pass (release run
4).

Tests
-----

The patch adds the bench test ``name_resolution`` to the run
``filters,name_resolution``. It was written from the interface
specification, not from the RTL change. It makes 365 checks on 120 flows:
each of 53, 5353 and 5355 as source and as destination port (status
``8'h11``), 48 neighbouring and single-bit-flipped values on both sides
(cached), the three ports with the filter disabled (cached), and each port
that a deny-list entry also matches (``8'h11`` with the DNS filter on,
``8'h12`` with it off). On release 1.1's RTL the run fails with 21 errors.
Random ports of the bench that land on 5353 or 5355 are drawn again, since
the unchanged ``max_rate`` test counts every new flow as inserted.

``make eco1-hand-mutants`` runs the test in the simulator on four hand
mutants, one for each new compare, and each is caught; the unmutated copy
passes. ``make eco1-hand-mutants-bad`` gives the same check a mutant of the
rare-port filter and a script that matches nothing, and the check reports
both.

.. code-block:: text

   unmutated pass (1 s)
   eco1_destination_5353 caught (exit 0, 1 s): ERROR cycle 403 release: release of handle 000105 with status 01, expected 11
   eco1_destination_5355 caught (exit 0, 2 s): ERROR cycle 466 release: release of handle 000107 with status 01, expected 11
   eco1_source_5353 caught (exit 0, 1 s): ERROR cycle 372 release: release of handle 000104 with status 01, expected 11
   eco1_source_5355 caught (exit 0, 1 s): ERROR cycle 433 release: release of handle 000106 with status 01, expected 11

Not done
--------

No timing repair ran. The 45 ps of setup lost at ``_26047_/A`` were left,
since 63 ps remain. The hold cell on ``rst_n`` (design review, row R6-3)
stays as it is. The Liberty views of release 1.2 are committed apart from
release 1.1's because one port's constraints moved by more than 1%.
