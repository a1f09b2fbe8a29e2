Capture timing 1
================

The capture timing check reads the routed database and SPEF of each level,
one session for each mode and check (setup at SS, hold at FF), and reports
which mode times four groups of endpoints. The slice reads the banks by their
Liberty views. Both levels are the layouts of commit 4da4abe. The bank's
database was rebuilt from the same files before this run, and its netlist
and SPEF are byte for byte those of that layout's hand-off views.

.. code-block:: text

   make capture-timing
   git show 0f1b68b:constraints/frc_bank.sdc > build/review/frc_bank_before.sdc
   git show 0f1b68b:constraints/frc_slice.sdc > build/review/frc_slice_before.sdc
   make capture-timing CAPTURE_BUILD=build/review/before \
     CAPTURE_BANK_SDC=build/review/frc_bank_before.sdc \
     CAPTURE_SLICE_SDC=build/review/frc_slice_before.sdc
   make capture-timing-bad

The before run read the constraints of commit 0f1b68b, in which shift mode
held ``test_scan_en`` high.

Groups
------

=================================  =====  =====  ==============================================
group                              bank   top    endpoints
=================================  =====  =====  ==============================================
observe flops                      208    128    D pins of the registers named ``*observe_*``
other registers on ``test_mode``   0      0      D pins whose cone reaches ``test_mode``, or
                                                 registers behind a clock gate that it enables
scan links                         5,329  6,855  SI pins, and the banks' ``test_scan_in`` pins
scan enable pins                   5,367  6,870  every endpoint that ``test_scan_en`` reaches
=================================  =====  =====  ==============================================

At both levels ``test_mode`` reaches only the enables of the collars' clock
gates, so no other register depends on it.

Before the change
-----------------

Shift mode held ``test_scan_en`` high. Untimed counts are out of the group's
endpoints, slacks are in ps.

=====  ======  ================  ==============  ===============  ================
level  mode    observe flops     scan links      scan enable      worst setup,
               untimed           untimed         untimed          hold of groups
=====  ======  ================  ==============  ===============  ================
bank   func    208               265             5,367            +132.8, +13.7
bank   bist    208               265             5,367            +132.8, +13.7
bank   shift   0                 0               5,367            +1756.1, +12.1
top    func    128               164             6,870            +82.2, +12.1
top    bist    128               164             6,870            +82.2, +12.1
top    shift   0                 4               6,870            +4093.8, +12.1
=====  ======  ================  ==============  ===============  ================

The observe flops' D pins were already timed in shift. The timer keeps the
D checks of the scan flops while SE is held high, so holding the scan enable
high did not hide them. The scan links are timed in every mode except where
an observe flop launches or captures them. What no mode timed was the scan
enable itself: every one of its pins was held constant in all three modes.

After the change
----------------

Shift mode leaves ``test_scan_en`` free (commit 9b32ab8).

=====  ======  ================  ==============  ===============  ===================
level  mode    observe flops     scan links      scan enable      scan enable worst
               setup, hold       setup, hold     untimed          setup, hold
=====  ======  ================  ==============  ===============  ===================
bank   func    untimed           +132.8, +13.7   5,367            untimed
bank   shift   +4229.1, +49.0    +1756.1, +12.1  0                +789.8, **-29.8**
top    func    untimed           +82.2, +12.1    6,870            untimed
top    shift   +4093.8, +25.9    +4140.2, +12.1  4                +3431.2, **-46.2**
=====  ======  ================  ==============  ===============  ===================

Bist is the same as func. Over the whole level, shift now reads setup
+789.8 ps and hold -29.8 ps in the bank, and setup +3431.2 ps and hold
-46.2 ps at the top. Func and bist did not change (bank setup +92.9 ps, hold
+13.7 ps, top setup +20.1 ps and +19.9 ps, hold +12.1 ps).

Hold misses in shift
--------------------

Seven scan enable pins miss hold at FF. No other endpoint of the groups
misses.

=====  =====================================================================  ========
level  endpoint                                                               slack ps
=====  =====================================================================  ========
bank   ``bist_expect_q[0]$_DFF_P_/SE``                                        -29.8
bank   ``s3_expect[0]$_DFF_P_/SE``                                            -28.5
top    ``u_miss_handler.u_filters.scan_capture[20]$_DFF_P_/SE``               -46.2
top    ``u_miss_handler.u_filters.u_scan_sram.observe_wdata[9]$_DFF_P_/SE``   -3.1
top    ``u_miss_handler.u_filters.u_scan_sram.observe_wdata[4]$_DFF_P_/SE``   -2.8
top    ``u_miss_handler.u_filters.u_scan_sram.observe_wdata[11]$_DFF_P_/SE``  -2.6
top    ``u_miss_handler.u_pending_table.entry_valid[84]$_SDFFE_PP0P_/SE``     -0.6
=====  =====================================================================  ========

The three worst are fed straight from the ``test_scan_en`` port, which
arrives at the mean clock arrival while the flop's clock comes 21 to 38 ps
later:

.. code-block:: text

   135.6  135.6   clock network delay (propagated)
     0.0  135.6 v input external delay
     3.7  139.3 v test_scan_en (in)
     1.1  140.4 v bist_expect_q[0]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
   157.2  157.2   clock network delay (propagated)
     8.0  165.2   clock uncertainty
     5.0  170.2   library hold time
                  -29.8   slack (VIOLATED)

The others hang on ``rebuffer797``, which drives 18 loads. The flow repairs
hold in func mode, where ``test_scan_en`` is held low, so none of these pins
has been repaired yet.

Bad inputs
----------

``make capture-timing-bad`` passed because the check failed on both bad
constraints of the bank. A copy that holds ``test_scan_en`` high in shift
(``tests/cases/frc_bank_scan_en_held.sdc``) gave
``FAIL 5367 of the scan enable pins are timed for setup in no mode``, and one
that holds both scan inputs low in every mode
(``tests/cases/frc_bank_test_mode_low.sdc``) gave
``FAIL 208 of the observe flops, D are timed for setup in no mode`` and the
same for hold.

Flat timing in shift
--------------------

Flat timing of shift mode on the same layouts, with the banks linked from
their netlists and SPEF, read under the changed constraints:

.. code-block:: text

   flock /var/cache/frc/heavy.lock make flat-timing FLAT_DIR=build/review/flat \
     FLAT_SUMMARY=build/review/flat/summary.rpt \
     FLAT_SESSIONS="build/review/flat/shift_setup.rpt build/review/flat/shift_hold.rpt"

   shift  slow    setup     2775.3         0.0        0      7  PASS
   shift  fast    hold       -40.4       -40.4        1      7  FAIL (hold slack)
       -40.4  test_scan_en -> u_miss_handler.u_filters.scan_capture[20]$_DFF_P_/SE
         2.7  test_scan_en -> u_miss_handler.u_filters.u_scan_sram.observe_wdata[9]$_DFF_P_/SE
        47.6  test_scan_en -> u_bank2/bist_expect_q[0]$_DFF_P_/SE   (worst top to bank)

Flat, the port delays count from the mean over every register of the slice,
and the banks' scan enable comes through the top's buffers, so the two bank
misses pass with 47.6 ps and only ``scan_capture[20]`` still misses. Both
levels must still pass on their own, as sign-off times each by itself.

Not checked
-----------

At the top, four bank pins of each of ``test_scan_in[9]`` and
``test_scan_en`` carry no check in the bank's timing views, which are
written in func mode. Inside the bank they are timed by the bank's own run,
and across the boundary only by flat timing, which reports one untimed
register input in each bank. Whether that is the flop behind
``test_scan_in[9]`` was not checked.
