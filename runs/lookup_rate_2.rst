Lookup rate 2: random misses at a quarter
=========================================

The slice testbench measures the lookup rate with misses spaced exactly one
slot in four and hits rotated over the banks (lookup rate 1). The rate bench
in ``tests/rate`` measures it from the ports with the banks as the hash picks
them and misses at random. A descriptor is offered in every cycle, each one
a new flow with probability 1/4 (``random``) or exactly every fourth slot
(``spaced``), the rest hits on 256 cached flows. The cores answer each miss
30 to 60 cycles after it leaves, with at most one result every 4 cycles, and
every ready is high. The window follows 600 cycles of warm-up.

Runs
----

At commit 1301cb7, with ``make lookup-rate SEEDS=1..100``, ``make
lookup-rate-spaced SEEDS=1..100`` and ``make lookup-rate SEEDS=1..40
WINDOW=100000``, and the last one again with ``+result_spacing=3``:

===========================  =====  ========  =====  ======  ======  ===========
misses                       seeds  window    worst  mean    best    under 1000
===========================  =====  ========  =====  ======  ======  ===========
random, 1 in 4               100    10,000    996.2  999.66  1000.0  72
spaced, 1 in 4               100    10,000    999.9  999.99  1000.0  5
random, 1 in 4               40     100,000   976.5  986.53  998.7   40
random, results every 3      40     100,000   999.2  999.45  999.7   40
===========================  =====  ========  =====  ======  ======  ===========

Figures are lookups per 1000 cycles. Each block of runs took 10 to 40 s on
two cores.

Causes
------

With random misses, a window of 10,000 descriptors holds 2,400 to 2,620 new
flows, so some windows run above a quarter, and the cores, which answer no
faster than one result in 4 cycles, fall behind. In the worst seed (45,
2,617 misses) results came 521 cycles after their miss on average, 894
descriptors were untracked because their pending-table entry was still
held, and the 38 refused cycles came in runs of 1 to 5 from cycle 11,784 on,
each after 1 to 6 misses in the 12 slots before it, with results taken every
4 cycles (``+trace``):

.. code-block:: text

   refused 11795..11798 (4): misses in 12 cycles before 5; slots h1 h1 h1 h2 h0 h0 h3 M1 M2 M0 h0 U3 h0 M3 h1; results at -16 -12 -7 -3
   seed 45 cycles 10000 lookups 9962 per_kcycle 996.2 refused 38 misses 2617 inserts 1642

Over 100,000 cycles the cores' backlog keeps growing and the node reserve
runs short, which gives the 976.5. With results up to one every 3 cycles,
results came about 70 cycles after their miss, and 3 to 8 cycles in 10,000
were refused. A probe outside the repository, on the working tree before
the last change of the result path, read the descriptor store's reserve
short behind every refusal of seeds 3, 17 and 28 there, each after a
cluster of misses.

With misses spaced exactly one in four, 5 of 100 seeds lose one cycle, when
a bank takes 8 lookups in a row while it holds a queued write (interface
specification, section Ready and throughput).

The requirement of one lookup per cycle with misses and inserts at up to a
quarter is therefore met for evenly spaced misses and not for random
misses at the same average. The shortfall is listed as a miss in the
README and the integration notes.

Not checked
-----------

The rate bench checks pool hits and their results, verdict order and the
drain, not every verdict against a reference model. Its cores answer in
order of due time and never stall ``mis_ready``, ``rel_ready`` or ``res_``.
It sends no parked packets, configuration packets or filtered ports. It
runs on ``rtl/``, whose DNS filter rejects port 53 alone, which its ports
(10000 and above) never reach. ``make lookup-rate-bad`` drops the result of
the 100th miss and passes only when the bench fails its drain.
