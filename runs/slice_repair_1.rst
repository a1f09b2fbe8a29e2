Slice repair 1: filter verdicts and CNT_CONFIG, laid out again
==============================================================

Two faults of the top level's RTL, found from the slice's ports, are
repaired in ``rtl/`` and laid out by a new run of the flow for both grades.
The bank's RTL and layout do not change.

Faults and tests
----------------

A tracked result could be decided with another result's filter verdict.
Every result asks the allocation filters for a verdict from stage 1, and
the verdicts return in order. An untracked result left stage 2 without
waiting for its own verdict, and when a filter update had held that read
back a cycle, the verdict came back after it had gone and was credited to
the next result. The miss unit test's case ``test_untracked_outcomes``
takes tracked results 1 to 5 cycles after untracked ones, with ports that
the DNS or deny filter rejects on one side, while misses keep the filter
updates busy. On the RTL of release 1.3 7 of its 90 cases failed, in both
directions:

.. code-block:: text

   ERROR cycle 4771: filter outcome case 1: tracked result taken 3 cycles after an untracked one released 11, expected 01
   ERROR cycle 10393: filter outcome case 46: tracked result taken 3 cycles after an untracked one released 01, expected 11
   ERROR cycle 10388: a flow that the filters reject was inserted

``CNT_CONFIG`` counts at slot 8, a stage ahead of the clear at slot 9, and a
clear won over the increment at the same edge, which belonged to the next
packet. The front unit test now chains configuration, slots and counters as
the top does, and its case ``test_config_count_after_clear`` failed on the
old RTL:

.. code-block:: text

   ERROR at cycle 371: CNT_CONFIG one cycle after a clear: read 1 gave 0, expected 1
   ERROR at cycle 386: CNT_CONFIG two cycles after a clear: read 2 gave 1, expected 2

The counter now keeps the increment at a clear. The other counters count
at the stage of their clear, where an increment is the clearing packet's
own.

Two repairs of the result path
------------------------------

The first repair made every result wait in stage 2 for its own verdict. It
passed the unit tests and the slice testbench, but the first sign-off of the
bank failed its coverage check. There the testbench is built with line
coverage and random initial values, and its ``collision,duplicate`` run
failed:

.. code-block:: text

   ERROR cycle 14169 duplicate: handle 00099a got code 02, expected 01

The wait delayed untracked results and so moved the traffic that the
testbench draws. A probe bound into a copy of that build showed the flow of
handle 0008aa sent right behind another flow with the same pending-table
index. It got verdict untracked (code 04), its result was released
untracked and not inserted, as the interface specification requires, and
the test's last lookup expects it to hit. The testbench draws these
flows without keeping them off the held flow's index. The same build passes
on the RTL of release 1.3 with ECO 1's patch.

The repair that stands leaves untracked results as fast as in release 1.2.
A result that leaves stage 2 before its verdict is back is counted as owed,
and owed verdicts, the oldest, are dropped before any goes to stage 2 or
stage 1. All twelve testbench runs passed at seeds 1 to 3 in the plain and
in the coverage build, both on ``rtl/`` with the held testbench and on the
copy with ECO 1's patch and its testbench, and every unit test passed.
The capture miter of the mutant proofs takes the new count into its common
start state.

Sources
-------

An attempt to take ECO 1's ports into ``rtl/`` failed the held testbench,
whose reference model rejects port 53 alone: its ``max_rate`` run drew a
flow with source port 5353 and expected status ``8'h01``. ``rtl/`` therefore
keeps port 53 alone, and both grades' slices are built from the copy that
ECO 1's patch makes, with its reference model and ``name_resolution`` test,
as the 1.2 GHz grade already was. The bank's sign-off runs the testbench on
``rtl/``.

Layout
------

Both slices were laid out again from synthesis, with their signal pins
taken from the committed LEF. The 1.06 GHz slice had taken its pins from
the pin placer, and a first new run moved 722 of its 788 signal pins, so it
now takes them from the LEF as the grade did. Both LEFs equal release 1.3's
in all 788 signal pins. The 1.06 GHz LEF lacks the four M6 supply pieces at
the outline that the grade's LEF already lacked.

Sign-off
--------

The working checkout, whose RTL, flow and constraints are those of release
1.4 (the bank constraints' comment aside), with the new views, ran ``make -k
signoff SIGNOFF_ARGS=--record``, exit 0 after 78 minutes, with the project's
checks and both hand-off sets:

.. code-block:: text

   SIGNOFF PASS frc_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS frc_slice: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS frc_bank_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS frc_slice_1200: 30 passed; not applicable: frozen, antenna, faults, record

=============================  ==================  ==================  ==================
slice figure                   release 1.3, 1.06   repair_1            repair_1_1200
=============================  ==================  ==================  ==================
setup / hold, sign-off (ps)    +21.4 / +3.7        +30.9 / +1.2        +11.8 / +5.6
flat setup func, bist (ps)     +15.5, +15.5        +16.3, +11.3        +2.7, +1.0
flat hold (ps)                 +5.1                +5.1                +5.1
synthesized cells              24,614              24,575              24,412
placed cells                   34,450              35,049              36,686
hold buffers at the top        749                 761                 1,129
SLVT share                     0%                  0%                  25.3%
workload power (mW)            205.3               205.6               234.0
static drop                    2.01%               2.01%               2.27%
mutants, all and control       96.7%, 95%          93.3%, 90%          93.3%, 90%
=============================  ==================  ==================  ==================

The 1.06 GHz slice's worst setup path runs from a bank's response to the
pending table's SRAM address and its worst hold end is ``hdr_data[38]``.
The grade's worst setup path starts at the pending table's write buffer.
Its flat figures, 9 to 11 ps below the slice's own sign-off at the enable of
a pending-table entry's clock gate, were not traced further. Sign-off's
draw at the slice left mutants 21 (the counters' reset) and 94 (the owed
verdict in ``done_for_s2``) surviving at both grades; the unit tests now
catch both (commit fe08384). The banks' figures and hand-off files equal
release 1.3's.
