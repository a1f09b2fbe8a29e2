Project checks 2
================

A clean clone of commit 76ab576 built both levels from synthesis to GDS and
views, and then ran the project's own checks on those layouts:

.. code-block:: text

   git clone ... && cd ... && ln -s <empty folder> build
   make -k signoff-bank signoff-slice project-checks

Synthesis gave 23,979 cells with 5,329 registers in the bank (23,971
standard cells and eight SRAMs), and 24,579
cells with 6,948 registers at the top (24,570 standard cells, four banks and
five SRAMs). The whole sign-off of each level did not run within the first
two targets, since the sign-off command writes a release record only in a
run of its own. Those runs are bank sign-off 5 and slice sign-off 2.

The final netlists and parasitics have the checksums of those in hand-off 1,
and the LEF and Liberty views built from them equal those committed at
commit 33235d4. Hand-off 2 was built from this same build.

Every check passed. Each bad input made its check fail, but the target of
the hold buffer count's bad input failed for the wrong reason (see Hold
buffer count).

Scan shift
----------

The shift bench drove a random sequence into every scan input of both final
netlists in the four-state simulator and measured each chain by the delay
at its output:

.. code-block:: text

   frc_bank   longest 533, shortest 532, total 5329 flops    10 of 10 chains pass
   frc_slice  longest 567, shortest 564, total 28264 flops   50 of 50 chains pass

=========  ==========================  ==========================  ========
chains     top flops                   bank flops                  length
=========  ==========================  ==========================  ========
0 to 39    32                          532 (chains 0, 10, 20, 30)  564, 565
                                       or 533
40 to 49   566 (chains 40, 45) or 567  none                        566, 567
=========  ==========================  ==========================  ========

The top's share of the chains is therefore 28,264 - 4 x 5,329 = 6,948
flops, every register of the top, against 6,815 in project checks 1.

With one scan link of the bank cut (``tests/cases/scan_cut_link.sed``),
chain 8 failed with ``output never matched; trace: net _02233_ reaches
nothing`` and the bench ended in ``SCAN FAIL``. A missing netlist failed with
``missing netlist or cell models``.

Final layout check
------------------

.. code-block:: text

   frc_bank   ok   SLVT share 0.00%, at most 32%
              ok   utilization 56.38%, target 55.0% to 57.0%
   frc_slice  ok   SLVT share 0.00%, at most 32%
              ok   west channel 9.936 um (u_bank0 u_bank2)
              ok   east channel 9.936 um (u_bank1 u_bank3)
              ok   bank margins 0.000 um to the west, east and south edges, 0.054 um to the north edge

The spine measured 69.228 um. The bad inputs failed with ``SLVT share
33.33%``, ``utilization 59.36%``, ``west channel 14.936 um`` and ``cannot
read`` a missing DEF.

Flat timing
-----------

Both final netlists, the slice's SPEF and each bank's SPEF, one corner a
session, with the project's constraints:

=====  ======  =====  =======  ======  =======
mode   corner  check  WNS ps   TNS ps  failing
=====  ======  =====  =======  ======  =======
func   SS      setup  +14.8    0       0
func   FF      hold   +12.6    0       0
bist   SS      setup  +14.7    0       0
bist   FF      hold   +12.6    0       0
shift  SS      setup  +2257.8  0       0
shift  FF      hold   +12.1    0       0
=====  ======  =====  =======  ======  =======

Shift mode now leaves ``test_scan_en`` free, so its figures cover capture as
well as shift. Its worst setup path runs from the top into a bank, where
project checks 1 held the scan enable high and read +4077.1 ps.

The tightened constraints (``tests/cases/frc_slice_tight.sdc``) failed func
setup with -357.2 ps on 13,011 endpoints. With the SPEF of ``u_bank2`` cut to
its header, the session stopped on ``no or partial parasitics in bank2:
34115 drivers`` and the summary gave that session as not run.

Clock report
------------

Arrival of the rising clock edge at the register clock pins in func mode,
late at SS and early at FF, in ps. The bank's 208 and the top's 128 observe
flops are clocked only in test mode and are not counted.

================================  =========  ======  ======  ======  ======  ======  ======  ======  ======
group                             registers  SS min  SS      SS max  SS      FF min  FF      FF max  FF
                                                     mean            skew            mean            skew
================================  =========  ======  ======  ======  ======  ======  ======  ======  ======
bank alone, port registers        416        250.8   259.5   276.6   25.8    126.4   134.4   145.5   19.1
bank alone, every register        5,121      250.0   265.1   280.4   30.3    125.1   135.1   146.3   21.2
slice, top port registers         824        389.9   400.3   419.4   29.5    202.5   208.6   222.8   20.3
slice, every top register         6,820      388.7   402.7   425.1   36.3    202.5   210.5   229.6   27.1
flat, every register of u_bank0   5,121      384.1   399.1   414.4   30.3    201.0   211.0   222.2   21.2
flat, every register of u_bank1   5,121      373.3   388.3   403.6   30.3    195.3   205.3   216.5   21.2
flat, every register of u_bank2   5,121      400.0   415.0   430.3   30.3    208.8   218.9   230.0   21.2
flat, every register of u_bank3   5,121      403.7   418.7   434.0   30.3    209.2   219.3   230.4   21.2
================================  =========  ======  ======  ======  ======  ======  ======  ======  ======

The clock reaches the banks' ``clk`` pins 137.3 to 168.6 ps after the slice's
pin at SS and 75.2 to 90.4 ps at FF.

Skew across the bank boundary, from each register to the register that it
sends to (capture less launch), in ps:

==============  =====  ======  ======  ======  ======
direction       pairs  SS min  SS max  FF min  FF max
==============  =====  ======  ======  ======  ======
top to u_bank0  338    -14.7   +10.0   -5.7    +10.4
top to u_bank1  338    -27.4   +1.0    -12.3   +8.3
top to u_bank2  338    +1.6    +29.6   +2.1    +21.5
top to u_bank3  338    +3.0    +34.0   +1.7    +22.3
u_bank0 to top  546    -5.7    +10.7   -7.7    +2.7
u_bank1 to top  546    +5.0    +21.5   -2.0    +8.2
u_bank2 to top  546    -21.6   -5.2    -15.5   -4.5
u_bank3 to top  546    -25.3   -8.9    -15.9   -4.8
==============  =====  ======  ======  ======  ======

Over the four banks, the skew from top to bank ranged from -27.4 to +34.0 ps
at SS and from -12.3 to +22.3 ps at FF, and from bank to top from -25.3 to
+21.5 ps at SS and from -15.9 to +8.2 ps at FF.

Capture timing
--------------

Worst slack in shift mode in ps, each given as setup at SS and hold at FF.
Func and bist leave the observe flops and the scan enable untimed.

=====  ================  ==============  ===============  ===================
level  observe flops     scan links      scan enable      whole level, shift
=====  ================  ==============  ===============  ===================
bank   +4220.6, +48.3    +1722.9, +12.1  +694.5, +17.2    +694.5, +12.1
top    +4073.8, +26.0    +4187.2, +11.7  +3305.0, +20.9   +3305.0, +11.7
=====  ================  ==============  ===============  ===================

No endpoint of any group missed in any mode, and both levels ended in
``capture timing PASS``. These are the figures of capture timing 2. At the
top, ``test_scan_en`` and ``test_scan_in[9]`` of each bank have no check in
the bank's views and were listed apart. Flat timing above covers them.

Bank constraints that hold the scan enable in shift
(``tests/cases/frc_bank_scan_en_held.sdc``) failed with ``5367 of the scan
enable pins are timed for setup in no mode``, and those that hold test mode
low (``tests/cases/frc_bank_test_mode_low.sdc``) with ``208 of the observe
flops, D are timed for setup in no mode``, each also for hold.

Hold buffer count
-----------------

=====  ============  ==========  ==========  =========  =========  =====
level  hold buffers  port        scan links  SRAM pins  bank pins  other
                     registers
=====  ============  ==========  ==========  =========  =========  =====
bank   5,951         862         3,481       275        0          1,333
top    5,928         139         4,484       963        3          339
=====  ============  ==========  ==========  =========  =========  =====

No buffer's worst path has less than 10 ps of hold slack at FF in shift
mode, and one buffer at the top's port registers is untimed there. The bank
has 96,410 instances and the top 95,589.

The bad input is a bank database without hold buffers. The rule at commit
76ab576 named the database after placement repair, which a build that goes
straight to the final layout does not write, so the target stopped before
the count ran. Commit 4354231 points the rule at the placed bank
(``3_place.odb``). When the target was run again with that rule on the same
build, the count failed with ``FAIL no instance is named hold<n>`` (0 of 30,850 instances)
as intended.

Not checked
-----------

The reset check (``make reset-x``) is not part of ``make project-checks``
and was not run, so the reset figures of project checks 1 stand. The
typical corner was not timed.
