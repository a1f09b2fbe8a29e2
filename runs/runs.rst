Runs
====

Setup is timed at the slow corner (SS, 0.63 V, 100 C) in mode func, with OCV
derates and uncertainty from the constraints. Placed runs have ideal clocks
and later runs propagated ones. Hold is at the slow corner up to bank clock
tree 1 and at the fast corner (FF) after it. The SRAMs have a typical view
only, so every slack that involves them is an estimate. Routed runs are timed
on their extracted wires, and their DRC column counts the faults that
detailed routing left. Bank areas count cells, taps and SRAMs.

==============  =========  =============  =========  ========  =========  ============  ===  ============================
run             level      stage reached  WNS (ps)   TNS (ps)  hold (ps)  overflow      DRC  area (um2)
==============  =========  =============  =========  ========  =========  ============  ===  ============================
bank_synth_1    frc_bank   synthesis      +5 est.                                            3,462 cells, 8,256 SRAMs
bank_place_1    frc_bank   placement      +105.5     0         +10.0      231 edges          12,618
bank_place_2    frc_bank   placement      +141.6     0         +12.4      0                  12,618
bank_place_3    frc_bank   placement      +118.4     0         +14.3      5 edges            12,603
bank_cts_1      frc_bank   clock tree     -162.5     -5,407    -274.1                        12,746
bank_cts_2      frc_bank   clock tree     +81.4      0         +10.0                         13,002
bank_route_1    frc_bank   routing        +48.5 e.   0         +10.4 e.   0 short         4    13,107
bank_route_2    frc_bank   6_final        +90.7      0         +3.0       0 short         0    13,126
bank_route_3    frc_bank   6_final        +66.1      0         +7.2       0 short         0    13,226
bank_route_4    frc_bank   6_final        +94.3 s/o  0         +16.1 s/o  0 short         0    13,387
bank_route_5    frc_bank   6_final        +91.3      0         -0.7 TT    0 short         0    13,378
bank_route_7    frc_bank   6_final        +92.3      0         +18.2      0 short         0    13,382
bank_route_8    frc_bank   6_final        +87.0      0         +12.3      0 short         0    13,219
slice_synth_1   frc_slice  synthesis      -538 est.                                          4,982 cells, 2,483 SRAMs
slice_place_1   frc_slice  placement      -427.1     -27,570   +12.6      3,173 gcells       6,072 cells beside the banks
slice_place_2   frc_slice  placement      +40.1      0         +12.8      2,164 edges        5,832 cells beside the banks
slice_place_3   frc_slice  placement      +66.3      0         +27.7      0 short            4,702 cells beside the banks
slice_place_4   frc_slice  placement      +68.9      0         +27.4      1 short            4,704 cells beside the banks
slice_place_5   frc_slice  placement      +35.6      0         +30.3      0 short            4,830 cells beside the banks
bank_route_9    frc_bank   6_final        +98.4 s/o  0         +12.0 s/o  0 short         0    13,182
slice_route_1   frc_slice  routing                                        0 short         5
slice_route_3   frc_slice  6_final        +31.1      0         +12.3      0 short         0    114,194 die
slice_route_9   frc_slice  6_final        +29.0 s/o  0         +11.5 s/o  0 short         0    114,194 die
bank_route_10   frc_bank   6_final        +98.7 s/o  0         +12.0 s/o  0 short         0    13,081
slice_route_10  frc_slice  6_final        +27.3 s/o  0         +11.5 s/o  0 short         0    114,194 die
recovery_2      frc_bank   6_final        +100.3     0         +3.1       0 short         0    12,771
recovery_3      frc_slice  6_final        +16.0      0         +3.1       0 short         0    110,103 die
recovery_5      frc_slice  6_final        -22.5      -437      +3.1       0 short         0    110,103 die
recovery_8      frc_slice  6_final        +1.1       0         +3.0       0 short         0    110,103 die
recovery_9      frc_bank   6_final        +75.8 s/o  0         +0.5 s/o   0 short         0    12,783
recovery_9      frc_slice  6_final        -9.7       -72       +2.7       0 short         0    110,103 die
recovery_11     frc_bank   6_final        +75.8 s/o  0         +3.2 s/o   0 short         0    12,762
recovery_11     frc_slice  6_final        +19.1 s/o  0         +3.7 s/o   0 short         0    110,103 die
eco1_1          frc_slice  6_final        +21.4 s/o  0         +3.7 s/o   0 short         0    110,103 die
g1200_1         frc_bank   6_final        +53.2 s/o  0         +1.9 s/o   0 short         0    22,951 die
g1200_1         frc_slice  6_final        +11.2      0         +5.1       0 short         0    110,102 die
g1200_2         frc_slice  6_final        +24.7 s/o  0         +3.3 s/o   0 short         0    110,102 die
g1200_3         frc_slice  6_final        +13.1 s/o  0         -0.3 s/o   0 short         0    110,102 die
g1200_4         frc_slice  6_final        +24.7 s/o  0         +3.1 s/o   0 short         0    110,102 die
repair_1        frc_slice  6_final        +30.9 s/o  0         +1.2 s/o   0 short         0    110,102 die
repair_1_1200   frc_slice  6_final        +11.8 s/o  0         +5.6 s/o   0 short         0    110,102 die
repair_2        frc_slice  6_final        +55.1 s/o  0         +2.9 s/o   0 short         0    110,102 die
repair_2_1200   frc_slice  6_final        +34.5 s/o  0         +3.7 s/o   0 short         0    110,102 die
==============  =========  =============  =========  ========  =========  ============  ===  ============================

The overflow column gives the gcell edges or entries that the global router
found above their adjusted capacity, or "0 short" where some were above it
but none lacked free tracks. The bank's runs ended with free tracks on
every edge, and the slice's did so in slice_place_3, with one edge short in
slice_place_4. bank_place_3 is the netlist of a later
bank RTL (23,979 cells) with the chains restitched towards the pins.

A second run of the bank floorplan, placement and repair at 8 threads from the
same netlist wrote byte-identical databases (``2_floorplan.odb``,
``3_place.odb`` and ``3_6_place_repair_timing.odb``).

"e." marks figures of bank_route_1 that rest on estimated wires. bank_route_9 is described in ``bank_route_9.rst`` and the slice's routings in ``slice_route_1.rst``; slice_route_3 is the layout of the first slice sign-off, slice_route_9 that of the slice sign-off that passed (``slice_signoff_1.rst``), and their area column gives the die. bank_route_10 and slice_route_10 are the layouts of the closure review, built from a clean clone of commit 76ab576 and signed off in bank sign-off 5 and slice sign-off 2 (``signoff_2.rst``); the bank's area there is its cells and SRAMs as sign-off counts them. The closure runs' other records are ``capture_timing_1.rst`` and ``capture_timing_2.rst`` (scan capture and the scan enable in shift), ``bank_hold_buffers_1.rst``, ``lookup_rate_1.rst``, ``project_checks_2.rst``, ``handoff_1.rst`` and ``handoff_2.rst``. Release 1 (``release_1.rst``) built the same two layouts again from a fresh clone of commit 24ee442, with equal slack, power and wire length, and ``mutant_proofs_1.rst`` holds the model-checked proofs for the slice's surviving mutants. BIST faults 1 plants a short in one macro of each SRAM type, each run expecting that macro's fail bit, and runs bank mutant 103 on the faulty way 0 result SRAM. The recovery runs (``hold_recovery_1.rst``) repair hold once on the extracted routes and move both levels to the outline of release 1.1: recovery_2 on the old bank outline, the others on the new ones, where the slice's area column gives its die. recovery_9's bank is that of bank sign-off 6's first run (hold +0.47 ps with a margin of 3 ps), and recovery_11's bank and slice are those of bank sign-off 6 and slice sign-off 3, both run at commit 5b22d31. Release run 2 (``release_2.rst``) built them again from a fresh clone of commit c5d8af5 with equal figures, and its hand-off set failed the constraint comparison at the slice. Hand-off 3 (``handoff_3.rst``) wrote the hand-off constraints one file a level, mode and corner on the same layouts, and the comparison passed within 0.83 ps. Release run 3 (``release_3.rst``) built the layouts again from a fresh clone of commit e5db735 with equal figures, passed both levels' sign-off with the release bars, the project's checks and the hand-off set, and made release 1.1. Slice hold spread 1 (``slice_hold_spread_1.rst``) compares the slice's hold ends of run 11 between the flow's extraction and sign-off's. ECO 1 (``eco1_1.rst``) is the first functional change after hand-off, made on the routed slice of release 1.1 that make rebuilds: eco1_1 is its layout, signed off by its own configuration with the frozen check. Release run 4 (``release_4.rst``) built both levels and the ECO from a fresh clone of commit 7134102 and made release 1.2. Rst_n hold 1 (``rst_n_hold_1.rst``) traces the hold cell on ``rst_n`` in the slice of release 1.1. A fresh clone of commit ba50d32, whose later commits change documents only up to release 1.2, ran ``.ci/run`` with an empty HOME in 20 minutes, the three groups of ``make ci`` side by side (the bank's mutants took 1,077 s and the slice's 1,091 s); an earlier try of the groups failed because the bank's flow stages ran side by side under the parallel make. Release run 5 (``release_5.rst``) built release 1.2 and the 1.2 GHz grade from a fresh clone of commit 48b07ab, signed off all five configurations with the release bars and made release 1.3. Slice repair 1 (``slice_repair_1.rst``) repairs two faults of the top's RTL and lays both grades' slices out again from synthesis: repair_1 is the 1.06 GHz slice and repair_1_1200 the 1.2 GHz one, both signed off with ``--record`` in the working checkout on the banks of release 1.3, built again. Release run 6 (``release_6.rst``) built them again from a fresh clone and made release 1.4. Lookup rate 2 (``lookup_rate_2.rst``) measures the lookup rate with random misses at a quarter over many seeds. Slice repair 2 (``slice_repair_2.rst``) repairs the filters' window at a read and lays both grades' slices out again from synthesis: repair_2 is the 1.06 GHz slice and repair_2_1200 the 1.2 GHz one, both signed off with ``--record`` in the working checkout on the banks of release 1.4, built again. Release run 7 (``release_7.rst``) built them again from a fresh clone and made release 1.5.

bank_cts_1 was timed with the port budgets of the ideal clock, which bank
clock tree 2 explains. Routing runs 1 to 3 are described in
``bank_route_1.rst`` and runs 4 to 8 in ``bank_route_4.rst``. From
bank_route_4 on, hold is the worst of func and shift, and "s/o" marks the
figures of a whole sign-off run. bank_route_6 repeated run 5 exactly. The g1200 rows are the 1.2 GHz grade at 833 ps (``grade_1200_1.rst``), whose sign-off passed on the bank of g1200_1 and the slice of g1200_4.
