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
