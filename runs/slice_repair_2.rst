Slice repair 2: the rare-port filter's window, laid out again
=============================================================

A fault of the top level's RTL, found by simulation from the ports, is
repaired in ``rtl/`` and laid out by a new run of the flow for both grades.
The bank's RTL and layout do not change.

Fault and test
--------------

The filters' window number advances when an update enters the update
queue, while the rare-port and scan-detector words change only when the
update leaves it, two or more cycles later. A filter read compared the words
it captured with the window number as it stood at the decision, two cycles
after the read. A read taken before a window's last update was written
could therefore count that window as complete with a count that still
lacked the update, and reject a flow as rare when neither order of the read
and the update gives a rejection. Both the rare-port and the scan-detector
comparison had the cause.

The miss unit test's new case ``test_rare_window_edge`` runs the rare-port
filter alone (threshold 2, window 8) with updates 5 cycles apart. Window 0
holds two misses to port 443. Flow F opens window 1 with a miss to port 443,
and the window's eighth update is an untracked packet to the same word. F's
result is taken 6 to 18 cycles after that packet's acceptance, one case per
offset, each from a fresh walk. F must leave with status ``8'h01``, be
inserted and hit on a later lookup, since the last complete window counts
port 443 twice whichever order the read and the update take. A monitor
counts the cases whose read comes before the update's write and whose
decision comes after its entry to the queue, and the case fails if none
does. On the RTL of release 1.4 it failed at offsets 8 to 12:

.. code-block:: text

   ERROR cycle 5888: rare window edge, result 8 cycles after the last update: released 13, expected 01
   ERROR cycle 5888: rare window edge, result 8 cycles after the last update: flow not inserted
   ...
   ERROR cycle 7562: rare window edge, result 12 cycles after the last update: released 13, expected 01
   rare window edge: 5 cases read before the last update's write and decided after its entry, at offsets 8 9 10 11 12
   miss handler unit test FAILED with 15 errors

The read now takes the window of the update queue's head, or the current
window when the queue is empty, which is the window of the words it reads,
and carries it to the decision with the other read-time filter bits (16
flops). With the mend every unit test passes, the new case included. The
rare-threshold hand mutant of the patched sources moved with its line.

Layout
------

Both slices were laid out again from synthesis, from ``rtl/`` with ECO 1's
patch, on the die and signal pins of release 1.4. Both LEFs equal release
1.4's by checksum. The 1.06 GHz slice has no hold cell on the ``rst_n``
trunk any more, and the 1.2 GHz slice has one only on the branch to the
reset pipeline (``hold27113``).

Sign-off
--------

The working checkout at commit e9aa8ca ran ``make -k signoff
SIGNOFF_ARGS=--record``, exit 0 after 75 minutes (peak process 22.0 GB),
with the project's checks and both hand-off sets:

.. code-block:: text

   SIGNOFF PASS frc_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS frc_slice: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS frc_bank_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS frc_slice_1200: 30 passed; not applicable: frozen, antenna, faults, record

=============================  ==================  ==================  ==================  ==================
slice figure                   release 1.4, 1.06   repair_2            release 1.4, 1.2    repair_2_1200
=============================  ==================  ==================  ==================  ==================
setup / hold, sign-off (ps)    +30.9 / +1.2        +55.1 / +2.9        +11.8 / +5.6        +34.5 / +3.7
flat setup func, bist (ps)     +16.3, +11.3        +40.5, +40.5        +2.7, +1.0          +2.3, +2.3
flat hold (ps)                 +5.1                +5.1                +5.1                +5.1
synthesized cells              24,575              24,555              24,412              24,293
placed cells                   35,049              34,834              36,686              35,860
registers at the top           6,951               6,967               6,951               6,967
hold buffers at the top        761                 649                 1,129               913
SLVT share                     0%                  0%                  25.3%               24.5%
workload power (mW)            205.6               205.7               234.0               233.8
static drop                    2.01%               2.01%               2.27%               2.27%
mutants, all and control       93.3%, 90%          100%, 95%           93.3%, 90%          93.3%, 90%
=============================  ==================  ==================  ==================  ==================

The 1.06 GHz slice's worst setup path runs from ``rel_ready`` to the result
path's ``s2_tail``, and its worst hold end is the scan detector SRAM's
address, whose view is typical only. Both grades' flat worst setup paths are
output ports: ``test_scan_out[7]`` from a bank's reset register at 1.06 GHz
and ``mis_data[19]`` at 1.2 GHz.

Flat timing and the slice's sign-off differ at output ports because they
take the port reference's clock arrival differently. Both pick a top
register near the mean arrival (sign-off's ``u_insert_port.ins_data[50]``,
flat timing's ``u_pending_table.capture_word[78]``, whose arrivals lie
within 1 ps of each other). For the setup of ``mis_data[19]`` at SS,
sign-off counts the output delay from the reference's late arrival,
369.7 ps, and flat timing from its early arrival, 317.4 ps. The 52.3 ps
between them, less the 22.1 ps of reconvergence credit that flat timing
gives and sign-off does not, plus 3.4 ps of later launch in flat timing,
gives the 33.6 ps between +35.9 ps and +2.3 ps. This was read
from both sessions' path reports and from a copy of the flat timing script
that printed each top register's early and late arrival; it was not
checked on other ports.

Flat timing's earliest bank inputs at FF in func are 35.8 ps after the
bank's mean clock at 1.06 GHz (BIST, ``u_bank2``) and 27.5 ps at 1.2 GHz
(lookup, ``u_bank0``), against the 15 ps budget. Bist mode gave the same
arrivals and shift mode each 0.1 to 0.2 ps later.

Mutants
-------

Sign-off drew no mutant in the new lines. At 1.06 GHz its follow-up judged
mutants 21 (the counters' reset), 31 and 103 equivalent, set 28 aside and
left 94 (the owed filter verdict) surviving. At 1.2 GHz it left 21, 28, 94
and 103 without a verdict. The unit tests catch 21 and 94, and mutant
proofs 1 covers 28 and 103.

Not checked
-----------

The random traffic in which the fault was first seen (rare-port filter on,
thresholds of 1 or 2, windows of 16 to 63 updates) was not run here. No
case tests the scan detector's comparison, since for it the old rule gave
one of the two outcomes that the order of a read and an update allows in
every case that was worked through.
