Slice sign-off 1
================

The whole sign-off runs of ``frc_slice`` read the slice's routed layout as
the flow built it at the commits named below, and the bank through its
committed views. The run that passed read the RTL of commit c474135 and the
bank of bank sign-off 4.

First run
---------

The first whole run (on the layout before commit c9158b1) failed five checks:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, seed2: %Error: frc_bank.sv:666: Assertion failed
   FAIL  equiv        5 of 6 items passed
           fail macros: 42 of 1673 macro inputs differ from the synthesised netlist:
           u_miss_handler.u_free_list.u_sram.g_256x32.u_macro/clk, u_miss_handler.u_filters.u_scan_sram.g_64x28.u_macro/clk,
           u_bank3/test_scan_in[0], ...
   ERROR rtl          read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   ERROR power, ir    the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR cycle 310
                      rule 2: release of handle 000103 with status untracked and no such result
   FAIL  levels       build/signoff/frc_bank/report.json says PASS, but changed since: rtl/frc_bank.sv, ...

Each had its own cause:

* The bank's assertions fired at time 0 in gate-level simulation from random
  start states, because their reset inputs come from the top's reset pipeline
  and are arbitrary before it loads. They now start at the bank's first
  registered reset, in simulation only, as the top's assertions did already.
  The synthesized bank is the same byte for byte.
* Two SRAM clock pins had been joined to leaf nets behind the clock gates of
  their capture flops, so the free list and the scan detector lost writes on
  the final netlist, which is what the workload caught. The flow now joins
  each SRAM to the nearest register on its own branch of the tree.
* The banks' scan inputs are rewired in layout to the last flop of a segment
  of top flops. They are held low in functional comparison, since the banks
  read them only while ``test_scan_en`` is high.
* The write buffer of the pending table was one array written under sixteen
  gated clocks, which the rtl check read as one memory with sixteen write
  clocks. Each entry now has registers of its own.
* The bank's RTL change needed a new whole run of the bank (bank sign-off 4,
  SIGNOFF PASS).

A run of the layout checks before that had also read 44 ps of hold missing
at FF in shift mode on ``test_bist_en`` into the BIST controller, a path that
the functional constraints hold constant and the flow therefore never
repaired, and the same port meeting logic without a buffer. The flow now
leaves that input free for repair after the clock tree and buffers it.

Later runs
----------

With those fixed, runs of single checks on the next layouts found two more
layout faults, each mended before the last whole run:

.. code-block:: text

   FAIL  clocks  slew/func/TT: 61.636 ps (at most 60), u_miss_handler.u_free_list.pool[13][4]$_DFFE_PP_/CLK; 39 of 6687 pins over
   FAIL  ir      drop/VDD: 5.6806 % (at most 2.4), 39.8 mV at u_miss_handler.u_filters.u_scan_sram.g_64x28.u_macro (214.675, 3.12)
                 drop/VSS: 3.204 % (at most 2.4), 22.4 mV at u_miss_handler.u_filters.u_scan_sram.g_64x28.u_macro (214.675, 2.736)

The free list's SRAM clock pin, about 25 fF, had joined a leaf of 22
registers 13 um away. Each SRAM clock pin now gets a buffer of its own at the
pin. The drop had two parts. The banks' centres dropped 2.8% through the M7
straps between M8 straps 50 um apart, and the scan detector's 6 um tall SRAM
on the south edge reached the grid through one M6 strap at its lower end.
M8 straps now repeat every 5.4 um and M9 straps every 25 um, the SRAMs get
M5 straps every 1.35 um, and the scan detector's SRAM stands 3.264 um off
the edge, where the M6 straps of both supplies cross its middle.

=========================  ==========  ==========  ==========
drop                       50 um M8    10.8 um M8  5.4 um M8
=========================  ==========  ==========  ==========
VDD, worst                 5.68%       3.55%       2.01%
VSS, worst                 3.20%       2.63%       under 2.01%
=========================  ==========  ==========  ==========

The 10.8 um column is the layout before the SRAM was moved, and the last
column the layout after it.

Whole run with SIGNOFF PASS
---------------------------

The whole run with ``--record`` on commit 56f4d30 (slice sign-off 1, 24
minutes) signed the slice off:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 108 s
   PASS  slack        54 of 54 items passed, 187 s
   PASS  gatesim      24 of 24 items passed, 401 s
   PASS  power        3 of 3 items passed, 560 s
   PASS  rtl          7 of 7 items passed, 568 s
   PASS  clocks       15 of 15 items passed, 584 s
   PASS  ir           2 of 2 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 1292 s
   PASS  drc          3 of 3 items passed, 1420 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS frc_slice: 30 passed; not applicable: frozen, antenna, faults, record

======================================  ==========================
figure                                  value
======================================  ==========================
setup, SS, func and bist                +29.0 ps
hold, FF, every mode                    +11.5 ps
port register skew                      15.8 ps
clock latency, top registers            368.7 ps
clock slew, TT                          31.6 ps
static drop                             2.01% (limit 2.4%)
power on the workload                   207.0 mW, 191.2 of it in the banks and SRAMs
synthesized cells                       23,944, 6,815 of them registers
placed cells                            40,608 (119,773 with the banks)
router markers, DRC beyond stock        0, 0
mutants caught                          93.3%, 75% in control logic
coverage                                100% of lines and branches
======================================  ==========================

The slice is timed by the bank's views, so its slack leaves out the paths
inside the banks; flat timing in ``project_checks_1.rst`` covers them. The
mutant check passed, but its follow-up on the survivors did not finish:
the proof of equivalence ran out of time after 15 minutes and the search for
unused differences was killed (exit -9), so the seven survivors are listed in
the run's report without that analysis. Figures that involve the SRAMs rest
on their typical-only timing views and are estimates.
