Capture timing 2
================

Capture timing 1 found seven scan enable pins missing hold at FF once shift
left ``test_scan_en`` free. The flow now repairs hold on them after the
clock tree: it reads the constraints in shift mode, frees the scan enable,
runs hold repair alone, and reads the functional constraints back for the
later stages (commit 4d28d5c). The bank gained 58 hold buffers (5,893 to
5,951).

This run read the layouts rebuilt with that repair, the bank's of commit
4d28d5c and the slice's with the RTL of the duplicate-result fix (merge
b4a0106), whose views commit 33235d4 holds.

.. code-block:: text

   make capture-timing HEAVY_LOCK="flock ..."

Worst slack in ps, setup at SS and hold at FF. Func and bist leave the
observe flops and the scan enable untimed, as before.

=====  ================  ==============  ===============  =================
level  observe flops,    scan links,     scan enable,     whole level in
       shift             shift           shift            shift
=====  ================  ==============  ===============  =================
bank   +4220.6, +48.3    +1722.9, +12.1  +694.5, +17.2    +694.5, +12.1
top    +4073.8, +26.0    +4187.2, +11.7  +3305.0, +20.9   +3305.0, +11.7
=====  ================  ==============  ===============  =================

No endpoint of any group misses in any mode (``capture timing PASS`` at
both levels). Func and bist read setup +95.0 ps and hold +13.9 ps in the
bank, and +14.8 ps and +12.4 ps at the top.

At the top, four pins of each bank have no check in the bank's views,
which are written in func mode: ``test_scan_en`` and ``test_scan_in[9]``.
The report lists them apart and does not fail on them. Flat timing in shift,
which reads the banks' netlists and parasitics, covers them: hold +12.1 ps
at FF on the same layouts (project checks 2).
