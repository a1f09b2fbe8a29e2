Bank synthesis 1
================

The first synthesis of ``frc_bank`` at ``WAYS`` = 4, with registers kept and
only flops that have a scan twin, gave 23,803 cells, 5,333 of them registers
and 38 clock gates, against the planned 25,000. Cell area is 3,462 um2 beside
8,256 um2 of SRAMs. Synthesis estimated the clock met with 5 ps to spare, on a
path from ``u_queue.ins_ready`` to the output ``ins_ready``.

The same RTL was synthesized at the other sizes that the parameter allows:

======  =====  =========  =================
WAYS    cells  registers  against 25,000
======  =====  =========  =================
3       19,633  4,556      -21%
4       23,803  5,333      -5%
5       28,636  6,110      +15%
6       32,218  6,887      +29%
======  =====  =========  =================

``WAYS`` = 4 comes nearest the planned size, and it is also the only size that
gives the 37 SRAMs of the specification, so the bank stays at 4 ways.

The outline follows from this netlist. With scan flops counted at their scan
size, cells take 3,851 um2, taps 128 um2 and SRAMs 8,427 um2 of LEF area. At
56% utilization and a height of 108 um (50 times 2.16 um, the common step of
rows and M4 tracks) the width is 205.146 um.

Synthesis warned that ``rsp_class`` can show x after power-up in
the netlist where the RTL has a value, through ``g_way[0].u_check.match``
and 9 more signals; this was not followed up here.
