Bank sign-off 1
===============

The first whole sign-off runs of ``frc_bank`` read the routed bank of
bank_route_8 (DEF and GDS of the flow's ``6_final`` stage), from the bank RTL
of commit a1e2e98, and the slice testbench as it stood then. The run was made
with ``signoff run`` on a run-time copy of ``signoff/frc_bank.toml`` that
names the DEF in place of the database, since sign-off's OpenROAD cannot read
the flow's database; the committed configuration now does the same. It took
15.6 minutes.

Every check that the layout and the netlist can fail passed on its own
figures. The checks printed as failing below failed only on their pending
rows, which the run asked to remove because nothing failed under them; they
are removed from ``signoff/pending`` since. The only real failure is
coverage, where the testbench's ``hot_bank`` run did not pass in the coverage
build:

::

   ERROR coverage     1 of 2 items passed, 181 s
           error run: run test=hot_bank of frc_slice_tb does not pass: BENCH FAIL,
           after: ERROR cycle 8522 insert queue: a held result was never released as cached
   PASS  bench        15 of 15 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 708 s
   FAIL  slack        54 of 55 items passed, 165 s
           fail pending/*: nothing fails under the pending row frc_bank:slack: remove the row
   SIGNOFF FAIL frc_bank (not signed off): 5 passed; failed: coverage, gatesim, equiv, ...

The coverage build starts from a random state (``--x-initial unique``,
``+verilator+seed+1``), and the work tree of that run may have held top-level
RTL that was not committed. The case is open in ``signoff/pending``.

======================  ==========  =======================
figure                  value       limit
======================  ==========  =======================
setup slack, SS         +96.2 ps    0 (func, bist)
hold slack, FF          +12.3 ps    0 (shift; func +13.1)
port register skew      10.4 ps     47.2 ps (5% of period)
clock slew, TT          30.4 ps     60 ps
clock latency           244.6 ps
static drop             0.29%       0.6%
router violations       0           0
DRC markers beyond the  0           0
stock ones
utilization             59.6%       56% at the floorplan
synthesized cells       23,971      75,000 (1.5 x 50,000)
mutants caught          86.7%       85%
control mutants caught  70%         70%
power, workload         42.2 mW     (36.0 mW in SRAMs)
======================  ==========  =======================

Utilization rose from 56% at the floorplan to 59.6% with the clock tree and
6,260 hold buffers, most of them on port registers and scan links. Figures
that involve the SRAMs rest on their typical-only timing view with a 10%
derate and are estimates.

Second and third runs
---------------------

A whole run on commit c285067, with the testbench whose ``hot_bank`` run
was corrected, passed 27 checks, coverage included (lines and branches at
90% or more), and failed only ``record``: the workload's misses and inserts
(246 and 251 per 1000 cycles) had moved more than 2% from the figures in
``runs/signoff.csv`` (264 and 244), which the top-level rework of the result
path changed. The bench figures were then recorded with
``--only bench --record``. A repeat of the whole run with ``--record`` passed
the 25 checks that it reached, mutants included, and was then stopped when
the machine ran out of memory while other runs were going, so the bank has
no whole run with the verdict SIGNOFF PASS yet.

Sign-off of bank routing 9
--------------------------

Bank routing 9 (``bank_route_9.rst``) changed the outline. Its first whole
run (bank sign-off 2) failed only record, on the die and core area and the
wire length, which moved as intended. The run after it, with ``--record``
(bank sign-off 3, 18 minutes, layout of commit 98c3e09 and RTL of commit
624d548), signed the bank off:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 220 s
   PASS  routing      6 of 6 items passed, 503 s
   PASS  clocks       15 of 15 items passed, 670 s
   PASS  coverage     3 of 3 items passed, 673 s
   PASS  gatesim      24 of 24 items passed, 687 s
   PASS  drc          3 of 3 items passed, 720 s
   PASS  ir           2 of 2 items passed, 914 s
   PASS  mutants      2 of 2 items passed, 1009 s
   PASS  rtl          7 of 7 items passed, 1077 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frc_bank: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

Its figures: setup +98.4 ps at SS, hold +12.0 ps at FF (shift), port
register skew 14.7 ps, clock latency 246.2 ps, clock slew 27.7 ps, static
drop 0.18%, utilization 56.3%, 23,971 synthesized cells, 42.5 mW on the
workload, mutants 86.7% and 70% in control logic. The rtl check proved all
but 121 of 16,354 compare points, which rest on 20,000 random cycles.

Bank sign-off 4
---------------

The slice's first whole run failed its gate-level simulation on a bank
assertion that fired before reset (``runs/slice_signoff_1.rst``). The
assertions now start at the bank's first registered reset, in simulation
only (commit c9158b1). The synthesized bank netlist and every layout file
after it came out byte for byte the same, so the change touched only the
RTL, and the bank was signed off again on that RTL with goals on its frozen
die area (bank sign-off 4, 15.5 minutes):

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS frc_bank: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of bank sign-off 3, against which its record check
passed, and its die area of 23,392.4 um2 met the goal of at most
23,392.5 um2. Coverage was 98.7% of lines (the hash's constant functions,
which only run at elaboration, are the lines not reached) and 100% of
branches.
