Lookup rate 1: misses and results at their maximum rates
=========================================================

The workload run gave 999 lookups per 1000 cycles with some seeds, while the
pending table's port sits at 75% at a quarter of misses and results. The
bench's new run ``max_rate`` sends a new flow in every fourth slot and hits
in the other three, so that every four slots visit each bank once and the
misses take the banks in turn. The cores answer each miss 14 cycles after
they take it, which puts every result's pending-table read into the cycle
of a later miss read. Each result is tracked, passes the filters and is
inserted. The window is 10,000 cycles after a ramp of 256 slots, and the
reference model checks every verdict, miss, result and release, then the
counters and free nodes at idle.

Directed run
------------

``bash tests/run_bench.sh`` at commit 3d7aafb (all 13 runs passed in 7.9 s):

.. code-block:: text

   max_rate      pass    0.6 s  lookups_per_kcycle 1000 misses_per_kcycle 250 inserts_per_kcycle 250 verdict_latency_cycles 11

The same run alone, ``build/tb/bench/obj/Vfrc_slice_tb +test=max_rate
+period_ns=0.943``:

.. code-block:: text

   FIGURE lookups_per_kcycle 1000
   FIGURE misses_per_kcycle 250
   FIGURE inserts_per_kcycle 250
   results taken: 250 per kcycle
   headers refused in 0 of 10000 cycles
   FIGURE verdict_latency_cycles 11
   verdicts: 7692 hit, 2629 miss, 0 parked, 0 untracked, 13 config, 0 config error
   releases: 2629 cached, 0 untracked, 0 DNS, 0 deny, 0 rare, 0 scan
   BENCH PASS

Seeds 1 to 5 gave the same figures in 0.4 to 0.6 s each. The four-state
simulator passed it too (``make -f tools/sim.mk sim-max_rate
BENCH_RUNS=max_rate``).

A probe bound into a copy of the bench showed the port in the worst phase,
one letter a cycle: X for a miss read while a result waits, R for the
result's read, W for a buffered write and a dot for an idle cycle.

.. code-block:: text

   X R . W X R . W X R . W X R . W

The result loses one cycle to the miss read and the write still drains
before the next miss read. ``+core_delay`` moves the results to the other
phases:

==========  ================  =======  ================
core delay  port, 4 cycles    lookups  headers refused
==========  ================  =======  ================
12          M . R W           1000     0
13          M W . R           1000     0
14          X R . W           1000     0
15          M R . W           1000     0
16          M . R W           1000     0
17          M W . R           1000     0
==========  ================  =======  ================

In a copy of the bench, misses spaced 4 slots or more at random (one in
4.3 and one in 5 on average) and results delayed 14 to 60 or 14 to 120
cycles at random, which offers them in bursts, gave 1000 lookups with no
header refused, three seeds each.

Bursts at the same average
--------------------------

``+miss_burst=N`` sends N new flows back to back and then 3N hits, a quarter
on average. The figures are per 1000 cycles. The cause comes from the probe,
which reads the store and node reserves behind ``hdr_ready``.

=====  =======  ======  =======  ========  ===========================================
N      lookups  misses  results  refused   cause
=====  =======  ======  =======  ========  ===========================================
1 - 5  1000     250     250      0
6      915      229     219      855       node reserve, from cycle 3192
7      891      223     214      1094      node reserve, from cycle 2137
8      861      215     205      1386      store reserve 2 cycles a burst, node reserve
                                           from cycle 4230
9      871      218     208      1291      store 3 cycles a burst, then node
10     872      218     208      1281      store 4 cycles a burst, then node
12     867      217     207      1326      store 6 cycles a burst, then node
16     841      211     200      1587      store 11 cycles a burst, then node
=====  =======  ======  =======  ========  ===========================================

Up to 7 misses in a row fit the descriptor store. From the eighth on, the
miss reads hold the port, the writes behind them wait with their store
entries, and ``hdr_ready`` falls at the end of each burst. From groups of 6
on, the result path loses the port for the miss reads and then for the
writes that go first once three are queued, and it takes fewer results than
the misses need. The results wait at the cores with ``res_ready`` low, and
their flows hold two nodes each until the node reserve runs short. Each run
from 6 on ended in BENCH FAIL on its refused headers, for 8 with

.. code-block:: text

   ERROR cycle 10877 throughput: hdr_ready low at the maximum rates, first in cycles 896 897 930 931 964 965 ...

and the model reported no other error in any of them, so nothing was lost. The interface specification, section Ready and throughput, now
states these limits.

Workload seeds
--------------

``+test=workload +seed=N``, 4000 cycles after the warm-up, with the probe
logging every cycle in which ``hdr_ready`` was low after initialization.
Cycle numbers are the bench's, at the edge that refused the header.

====  =======  ======  =======  ==========================
seed  lookups  misses  inserts  hdr_ready low in the window
====  =======  ======  =======  ==========================
1     1000     246     251      5057, 5058
2     1000     254     258      4542, 4543
3     1000     250     253
4     1000     246     241
5     999      250     246      2293, 2294, 2350, 2351
6     999      249     246      4819 to 4821
7     1000     256     250
8     1000     258     251      3749, 3750
9     1000     254     251
10    1000     254     246
====  =======  ======  =======  ==========================

Every one of these cycles, and those in the warm-up of seeds 2, 5, 6 and 9,
came from the store reserve. The node reserve, the banks' 8-cycle write
wait, reset and BIST lowered ``hdr_ready`` in none of them. Each fall
followed 7 or 8 bank misses among 12 consecutive descriptors. Their miss
reads held the port, so 5 or 6 writes waited in the buffer with their
entries, and 14 of the 16 entries were in use when the reserve needs 3 free
for the acceptances not yet counted. Seed 5 at cycle 2293 (port of the last
12 cycles, oldest first):

.. code-block:: text

   free 2, take 1, used 14, writes waiting 5, node reserve 203
   port  R W M M . R M M M M M M

Two refused cycles in 4000 still round to 1000 lookups per 1000 cycles
(seeds 1, 2 and 8), and three or four give 999 (seeds 5 and 6). The random
generator sends a new flow in a quarter of the slots independently, so such
clusters are expected at this rate, and the workload's figure cannot show
the limit exactly.

Not checked
-----------

* ``max_rate`` is not among the sign-off's bench runs, which are limited to
  twelve, nor in ``make -f tools/sim.mk sim-bench``. Sign-off's coverage,
  mutants and gate-level runs have therefore not run it, and no netlist has.
* The probe reaches inside the slice, which the bench must not, and stayed
  in a copy under the build folder. The port traces and causes above rest
  on it.
* The run keeps ``mis_ready`` and ``rel_ready`` high and mixes in no
  configuration packets, ECC events or one-bank traffic. Burst shapes other
  than groups of N and random spacing of at least 4 were not run.
