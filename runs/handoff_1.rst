Hand-off 1
==========

``make handoff-set`` built the hand-off set of both levels under
``build/handoff`` in 25 minutes, and ``make handoff-bad`` then saw each of
the set's own checks fail on its bad input. Both read the routed layouts
whose views commit 33235d4 holds: the bank with the scan enable's hold repair
in shift mode, and the slice with the RTL of commit b4a0106. Make found both
layouts up to date with the sources of commit 2d80f8c, and the set's LEF and
Liberty files equal those committed in ``views/``.

.. code-block:: text

   make handoff-set     25 min 16 s, exit 0
   make handoff-bad     handoff-sdc-bad, handoff-compare-bad, handoff-manifest-bad, exit 0

Every slice session of these runs waited for the machine's lock on heavy
jobs, which the include now takes from the caller, as in ``make handoff-set
HEAVY_LOCK="flock /var/cache/frc/heavy.lock"``.

Constraints of one mode
-----------------------

Each level's constraints were read once a mode on its final database, with
the three corners loaded, the SPEF read and the clock tree taken as built,
and written out with ``write_sdc``. The port budgets then carry the
reference pin that the sign-off helper chose, the register nearest the mean
clock arrival at all three corners at once.

=========  =====  ===========================================================  ===================
level      mode   reference pin of every port delay                            mean at SS, FF (ps)
=========  =====  ===========================================================  ===================
frc_bank   func   ``lkp_tuple_q[6]$_DFF_P_/CLK``                               245.7, 145.8
frc_bank   bist   ``lkp_tuple_q[6]$_DFF_P_/CLK``                               245.7, 145.8
frc_bank   shift  ``lkp_tuple_q[85]$_DFF_P_/CLK``                              245.6, 145.7
frc_slice  func   ``u_miss_handler.u_decision.store_tuple[1537]$_DFF_P_/CLK``  375.0, 226.5
frc_slice  bist   ``u_miss_handler.u_decision.store_tuple[1537]$_DFF_P_/CLK``  375.0, 226.5
frc_slice  shift  ``u_miss_handler.u_decision.store_tuple[840]$_DFF_P_/CLK``   375.1, 226.5
=========  =====  ===========================================================  ===================

The writer changed three things in what ``write_sdc`` gave. Every
``set_driving_cell`` named the slow corner's INVBUF library, which a session
at FF does not have, so the library was taken out and each timer finds
``BUFx4_ASAP7_75t_L`` in its own. The SRAM derates came once for each corner
library and were written once. The stamp that lists the writing session's
libraries gave way to a line that names the level and mode. The design
derates on cells and nets were merged into one line without a type, which
means the same. No case analysis was missing in these sessions, but the
flow's own ``6_final.sdc`` of both levels holds only the case analysis on
``test_scan_en`` and lacks ``test_mode`` (and ``test_bist_en`` at the
slice), so the writer checks every case analysis that the constraints set
against the file and adds any that is missing. It also fails on a command of
the constraints that the file lacks, on an SRAM derate written otherwise, on
a port delay without a reference pin and on a clock left ideal.

Comparison
----------

Each level was timed twice a mode and corner in the open OpenROAD, once
with the project's constraints (``SIGNOFF_MODE`` set, the helper sourced,
the clock tree taken as built) and once with the hand-off file alone. Both
sessions read only the set's netlist and SPEF, the kit's Liberty and LEF,
and at the slice the bank's Liberty view of that corner, and both found
``clk`` propagated. Setup is timed at SS and hold at FF. From
``build/handoff/sdc_comparison.rpt``:

=========  =====  ======  =====  =======  ========  =====  =======  ========  ==========  ======  ======
level      mode   corner  check  WNS      WNS       diff   failing  failing   ports diff  timed   result
                                 project  hand-off         project  hand-off              inputs
=========  =====  ======  =====  =======  ========  =====  =======  ========  ==========  ======  ======
frc_bank   func   SS      setup  95.77    95.77     0.00   0        0         0.42        11032   PASS
frc_bank   func   FF      hold   13.90    13.90     0.00   0        0         0.16        11032   PASS
frc_bank   bist   SS      setup  95.77    95.77     0.00   0        0         0.42        11032   PASS
frc_bank   bist   FF      hold   13.90    13.90     0.00   0        0         0.16        11032   PASS
frc_bank   shift  SS      setup  693.55   694.13    0.58   0        0         0.59        16153   PASS
frc_bank   shift  FF      hold   13.90    13.90     0.00   0        0         0.31        16153   PASS
frc_slice  func   SS      setup  15.34    15.34     0.00   0        0         0.06        15245   PASS
frc_slice  func   FF      hold   12.28    11.78     0.50   0        0         0.50        15245   PASS
frc_slice  bist   SS      setup  15.34    15.34     0.00   0        0         0.06        15245   PASS
frc_slice  bist   FF      hold   12.28    11.78     0.50   0        0         0.50        15245   PASS
frc_slice  shift  SS      setup  3305.32  3305.70   0.38   0        0         0.38        22066   PASS
frc_slice  shift  FF      hold   12.28    11.92     0.36   0        0         0.36        22066   PASS
=========  =====  ======  =====  =======  ========  =====  =======  ========  ==========  ======  ======

Times are in ps. The ports difference is the larger one of the worst input
path and the worst output path, and timed inputs counts the register and
SRAM inputs that have a slack. A row fails on a WNS or ports difference
over 1 ps, or on any difference in the two counts.

The differences come from the reference pin. The project's session times
one corner and takes the register nearest that corner's mean, while the
hand-off file keeps the one register that is nearest at all three. The
slice's worst hold path at FF starts at an input, so its 0.50 ps is that
register's distance from the mean at FF.

A first run on the bank of commit 4da4abe's layout agreed within 0.27 ps in
every mode. It also showed the hold miss of that layout in shift mode at FF
(-29.56 ps with the project's constraints, -29.79 ps with the hand-off file,
two endpoints in both), which the layout of 33235d4 no longer has.

Bad inputs
----------

* The writer, given the bank's constraints read as if before the clock tree
  (``tests/cases/frc_bank_ideal_budgets.sdc``), stopped with ``port delay
  without a reference pin`` and wrote no file.
* The bank's functional hand-off file with every input's ``-max`` budget
  raised by 60 ps (``tests/cases/handoff_raise_input_budget.tcl``) failed the
  comparison:

  .. code-block:: text

     frc_bank  func  slow   setup       95.77        39.41  56.36   0   0   59.58   11032  FAIL (WNS differs, port paths differ)

* The manifest failed on a missing netlist, on a bank GDS with one path of
  its top cell deleted (``cell frc_bank differs``), and, given no list of
  SRAM cells, on the four SRAM cells (``cell fakeram7_256x32 is referenced
  and empty`` and three more).

Merged GDS
----------

The slice's ``6_final.gds`` already holds the bank's layout in its
``frc_bank`` cell, which the flow merges in, so ``frc_slice.gds`` in the set
is that file. The manifest found its ``frc_bank`` tree equal to the bank's
own GDS, shape for shape and placement for placement. The only empty cells
are the four SRAMs, for which the kit has no layout:
``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_256x32`` and
``fakeram7_64x28``.

The merge adds the shapes of cells of the same name in both GDS files into
one cell. In the slice's GDS, 109 cells that both levels use (standard cells
and vias) therefore hold each of their shapes twice. The copies are
identical, so the geometry is right, and the manifest counts a shape that
comes twice once.

Manifest
--------

``build/handoff/manifest.txt``, with the first twelve digits of each checksum:

===============================  ===========  ==============
file                             bytes        sha256, start
===============================  ===========  ==============
flat_timing.rpt                          573  d8c7fee677ce
frc_bank/frc_bank.gds             52,231,606  efd62f2e157c
frc_bank/frc_bank.lef                115,817  0e76cdaf26ed
frc_bank/frc_bank.spef            53,916,897  54a62fac50f6
frc_bank/frc_bank.v                3,902,482  47dc56fb82be
frc_bank/frc_bank_bist.sdc           182,181  bca46ceda535
frc_bank/frc_bank_fast.lib         1,177,300  fb106901eafa
frc_bank/frc_bank_func.sdc           182,181  1fcec7079efc
frc_bank/frc_bank_shift.sdc          183,423  0ec9c1d52bf8
frc_bank/frc_bank_slow.lib         1,208,577  31eedf6735e2
frc_bank/frc_bank_typical.lib      1,228,203  375dedfae4af
frc_slice.gds                    115,344,302  b720da9dc4ad
frc_slice/frc_slice.lef              137,017  6c58dbf121a7
frc_slice/frc_slice.spef          70,666,423  289f2fe71934
frc_slice/frc_slice.v              4,691,228  a04c91cde386
frc_slice/frc_slice_bist.sdc         360,600  98610ec8b5cd
frc_slice/frc_slice_fast.lib       1,980,193  3e9d2e18eec4
frc_slice/frc_slice_func.sdc         360,600  b40d08468603
frc_slice/frc_slice_shift.sdc        358,934  2e4092976b97
frc_slice/frc_slice_slow.lib       2,071,188  d4fb68b03c78
frc_slice/frc_slice_typical.lib    2,044,146  3cb466e33b16
sdc_comparison.rpt                     1,895  b3b14f84b078
===============================  ===========  ==============

The flat timing summary in the set passed in every mode, with its worst
setup slack +14.7 ps (bist at SS) and its worst hold slack +12.1 ps (shift at
FF).

Not checked
-----------

* Only the open OpenROAD read the hand-off files. No other timer was tried,
  and the budgets need one that takes ``-reference_pin`` on port delays.
* The comparison covers setup at SS and hold at FF. Typical corner,
  recovery, removal, pulse width and slew limits were not compared.
* The flat timing summary is read from the layouts' own netlists and
  parasitics, not from the copies in the set, which are copied from the same
  files.
