Release 1
=========

Release 1.0 is commit 24ee442. A fresh clone of it built both levels from
the committed files to GDS and views and ran the whole sign-off with the
release bars, then the project's checks and the hand-off set, in 69
minutes on 8 threads:

.. code-block:: text

   make -k signoff SIGNOFF_ARGS=--release

Make ended with exit 0. An earlier release run of commit 6260bfe, before
the testbench's last two runs for mutant survivors and the mutant proofs,
also ended with exit 0 and SIGNOFF PASS at both levels. The release is the
later commit, whose testbench catches the two mutants that survived there
(the bank queue's admission compare for its fourth entry, mutant 95, and
the result path's hash-valid flag, mutant 104). Both runs compared their
figures with the record of bank sign-off 5 and slice sign-off 2
(``runs/signoff.csv``), and every figure lay within the record's bounds.

Bank
----

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  crossings    6 of 6 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 155 s
   PASS  electrical   19 of 19 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  corners      14 of 14 items passed, 157 s
   PASS  slack        54 of 54 items passed, 159 s
   PASS  macros       11 of 11 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  bench        15 of 15 items passed, 465 s
   PASS  exceptions   3 of 3 items passed, 544 s
   PASS  clocks       15 of 15 items passed, 544 s
   PASS  constrained  26 of 26 items passed, 545 s
   PASS  sdc          29 of 29 items passed, 546 s
   PASS  routing      6 of 6 items passed, 606 s
   PASS  gatesim      24 of 24 items passed, 607 s
   PASS  drc          3 of 3 items passed, 655 s
   PASS  power        3 of 3 items passed, 705 s
   PASS  mutants      2 of 2 items passed, 778 s
   PASS  ir           2 of 2 items passed, 804 s
   PASS  rtl          7 of 7 items passed, 920 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS frc_bank: 30 passed; not applicable: frozen, antenna, levels, faults

Slice
-----

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  bench        15 of 15 items passed, 139 s
   PASS  crossings    6 of 6 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  electrical   19 of 19 items passed, 254 s
   PASS  parasitics   3 of 3 items passed, 254 s
   PASS  corners      14 of 14 items passed, 257 s
   PASS  slack        54 of 54 items passed, 261 s
   PASS  macros       19 of 19 items passed, 274 s
   PASS  gatesim      24 of 24 items passed, 427 s
   PASS  power        3 of 3 items passed, 532 s
   PASS  routing      6 of 6 items passed, 534 s
   PASS  ir           2 of 2 items passed, 662 s
   PASS  rtl          7 of 7 items passed, 703 s
   PASS  exceptions   3 of 3 items passed, 789 s
   PASS  clocks       15 of 15 items passed, 790 s
   PASS  constrained  26 of 26 items passed, 790 s
   PASS  lvs          7 of 7 items passed, 792 s
   PASS  sdc          29 of 29 items passed, 792 s
   PASS  mutants      2 of 2 items passed, 1412 s
   PASS  drc          3 of 3 items passed, 1574 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS frc_slice: 31 passed; not applicable: frozen, antenna, faults

Figures
-------

======================  =================  =================  =================  =================
figure                  bank, record       bank, release      slice, record      slice, release   
======================  =================  =================  =================  =================
setup slack, SS         +98.7 ps           +98.7 ps           +27.3 ps           +27.3 ps         
hold slack, FF          +12.0 ps           +12.0 ps           +11.5 ps           +11.5 ps         
power, workload         42.6 mW            42.5 mW            206.8 mW           206.7 mW         
wire length             368,348 um         368,348 um         502,800 um         502,800 um       
synthesized cells       23,971             23,971             24,570             24,570           
======================  =================  =================  =================  =================

======================  =================  =================
figure                  bank               slice            
======================  =================  =================
port register skew      15.6 ps            22.6 ps          
clock slew              27.7 ps            31.8 ps          
static drop             0.18%              2.01%            
utilization             56.4%              89.2%            
mutants, all            93.3%              96.7%            
mutants, control        90%                95%              
lines covered           98.7%              100.0%           
branches covered        100.0%             100.0%           
======================  =================  =================

Mutants that survived
---------------------

Bank:

.. code-block:: text

      1 all      survived    rtl/frc_bank_queue.sv:118: u_queue.g_entry[3].tag_word_q[72] inverted in 'end else if (ins
     12 all      equivalent  u_lru.choose_bits[1] inverted in 'memwr_v2', in the logic of u_lru.state (Yosys's $memwr_v
     16 all      survived    rtl/frc_bank_lru.sv:123: bit 2 of a constant inverted in 'clear_set == 8'(s)', in the logi
     26 all      equivalent  u_lru.choose_bits[0] stuck at 1 in 'memwr_v2', in the logic of u_lru.state (Yosys's $memwr
     93 control  survived    rtl/frc_bank.sv:195: bist_en_q stuck at 1 in 'bist_en_q && bist_check_q', in the logic of 
    102 control  equivalent  rtl/frc_bank_lru.sv:127: u_lru.touch_path[0] stuck at 1 in 'touch_valid && touch_set == 8'
    103 control  survived    rtl/frc_sram.sv:34: g_way[0].u_result_sram.bist_we stuck at 1 in 'bist_en ? bist_we : we',

Slice:

.. code-block:: text

     25 all      hung        rtl/frc_front_header.sv:23: u_reset.reset_n inverted in 'rst_n && reset_n', in the logic o
     28 all      survived    rtl/frc_miss_node_store.sv:77: u_miss_handler.u_node_store.read_d1 stuck at 1 in 'read_d1 
    102 control  survived    rtl/frc_miss_release.sv:164: u_miss_handler.u_closing_table.clear stuck at 0 as the condit

Project checks and hand-off
---------------------------

.. code-block:: text

   longest 533, shortest 532, total 5329 flops
   10 of 10 chains pass
   longest 567, shortest 564, total 28264 flops
   50 of 50 chains pass
   check_final: 0 failures
   check_final: 0 failures
   figures mode func corner slow check setup wns 14.8 tns 0.0 failing 0 derate_faults 0 top_to_bank 227.4 bank_to_top 40.
   figures mode func corner fast check hold wns 12.6 tns 0.0 failing 0 derate_faults 0 top_to_bank 53.6 bank_to_top 45.2 
   figures mode bist corner slow check setup wns 14.7 tns 0.0 failing 0 derate_faults 0 top_to_bank 227.4 bank_to_top 38.
   figures mode bist corner fast check hold wns 12.6 tns 0.0 failing 0 derate_faults 0 top_to_bank 53.6 bank_to_top 45.2 
   figures mode shift corner slow check setup wns 2257.8 tns 0.0 failing 0 derate_faults 0 top_to_bank 2257.8 bank_to_top
   figures mode shift corner fast check hold wns 12.1 tns 0.0 failing 0 derate_faults 0 top_to_bank 53.6 bank_to_top 45.2
   capture timing PASS
   capture timing PASS
   hold buffers PASS
   hold buffers PASS
   build/handoff/frc_slice.gds: cell frc_bank equals build/handoff/frc_bank/frc_bank.gds
   manifest of 22 files in build/handoff/manifest.txt

Each bad input of the project's checks failed as it must (scan shift,
final layout checks, flat timing, capture timing, hold buffers, hand-off).
The four bank survivors are equivalent in legal use by the reasoning of
design review row R3-2, and the slice's two by the mutant proofs (mutant
proofs 1). Sign-off's own follow-up on the slice's survivors did not
finish (its proof passed its time-out, and a second search was killed with
exit -9), so it gives them no verdict.
