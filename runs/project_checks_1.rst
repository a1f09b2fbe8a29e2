Project checks 1
================

``make project-checks`` on the layouts of commit 56f4d30 (bank of bank
routing 9, slice of the last slice routing) ran the project's own checks in
4.5 minutes. Every check passed, and each of their bad-input targets passed
because the check failed on its bad input.

Scan shift 1
------------

The shift bench drove a random sequence into every scan input of the final
netlists in the four-state simulator and measured each chain by the delay
at its output, one inversion a flop:

.. code-block:: text

   frc_bank   longest 533, shortest 532, total 5329 flops    10 of 10 chains pass
   frc_slice  longest 563, shortest 561, total 28131 flops   50 of 50 chains pass
              chains 0 to 39: 30 top flops, then 532 or 533 in the bank
              chains 40 to 49: 561 or 562 top flops

With one scan link of the bank cut (``tests/cases/scan_cut_link.sed``), the
bench reported ``output never matched`` and the target failed as it must.

Final layout check 1
--------------------

.. code-block:: text

   frc_bank   ok   SLVT share 0.00%, at most 32%
              ok   utilization 56.35%, target 55.0% to 57.0%
   frc_slice  ok   SLVT share 0.00%, at most 32%
              ok   west channel 9.936 um (u_bank0 u_bank2)
              ok   east channel 9.936 um (u_bank1 u_bank3)
              ok   bank margins 0.000 um to the west, east and south edges, 0.054 um to the north edge

The bad inputs failed with ``SLVT share 33.33%``, ``utilization 59.33%``,
``west channel 14.936 um`` and ``cannot read`` a missing DEF.

Flat timing 1
-------------

Both final netlists, the slice's SPEF and each bank's SPEF by
``read_spef -path``, one corner a session, SRAM derates from the
constraints:

=====  ======  =====  =======  =======  =======
mode   corner  check  WNS ps   TNS ps   failing
=====  ======  =====  =======  =======  =======
func   SS      setup  +20.1    0        0
func   FF      hold   +12.1    0        0
bist   SS      setup  +19.9    0        0
bist   FF      hold   +12.1    0        0
shift  SS      setup  +4077.1  0        0
shift  FF      hold   +12.1    0        0
=====  ======  =====  =======  =======  =======

Flat timing takes the port budgets from the mean clock arrival over every
register of the slice, the banks' included, while the slice's sign-off
takes it over the top's registers alone. With a tightened copy of the
constraints (``tests/cases/frc_slice_tight.sdc``) and with one bank's SPEF
cut to a single net, flat timing failed as it must.

Clock report
------------

Late arrival at SS, in ps:

=================================  ==========  =====  =====  =====  =====
group                              registers   min    mean   max    skew
=================================  ==========  =====  =====  =====  =====
bank alone, port registers         416         251.5  260.3  273.0  21.6
slice, top port registers          820         378.0  393.7  412.0  34.0
flat, every register of u_bank0    5,121       378.5  393.8  407.7  29.2
flat, every register of u_bank1    5,121       395.7  411.0  424.9  29.2
flat, every register of u_bank2    5,121       392.6  408.0  421.8  29.2
flat, every register of u_bank3    5,121       391.9  407.2  421.1  29.2
=================================  ==========  =====  =====  =====  =====

Across the bank boundary, the skew from a top register to the bank register
it sends to ranged from -14.1 to +29.1 ps at SS, and from a bank register to
the top register it sends to from -26.4 to +9.8 ps.

Reset check
-----------

``make reset-x`` ran the slice RTL four-state from unknown flops with a reset
of four cycles and of one: every valid, ready, done and fail output of the
slice was known from the second edge of reset on (``hdr_ready`` and
``res_ready`` from the first), and each bank's ``rsp_valid`` and
``ins_ready`` from the third. With the verdict's valid flop stripped of its
reset the check failed with ``vrd_valid is x after edge 2``.

Clean rebuild
-------------

``make -k signoff`` in a fresh clone of commit cdbac3b (8 threads, 46
minutes, exit 0) rebuilt both levels from the committed files, ended both
whole sign-off runs in SIGNOFF PASS (``rebuilt`` 4 of 4 at each level, so
the committed LEF and Liberty equal the ones built anew), and ran every
check above with the same figures. The lock check had nothing to compare in
that clone, which sits outside the project's usual place, and was not
applicable there.
