Runs
====

Timing is at the slow corner (SS, 0.63 V, 100 C) in mode func, with OCV
derates and uncertainty from the constraints. Placed runs have ideal clocks.
The SRAMs have a typical view only, so every slack that involves them is an
estimate. No run has been routed yet, so there is no DRC count.

=============  =========  =============  =========  ========  =========  ============  ===  ============================
run            level      stage reached  WNS (ps)   TNS (ps)  hold (ps)  overflow      DRC  area (um2)
=============  =========  =============  =========  ========  =========  ============  ===  ============================
bank_synth_1   frc_bank   synthesis      +5 est.                                            3,462 cells, 8,256 SRAMs
bank_place_1   frc_bank   placement      +105.5     0         +10.0      231 edges          12,618, 56.6% of the core
bank_place_2   frc_bank   placement      +141.6     0         +12.4      0                  12,618, 57% of the core
slice_synth_1  frc_slice  synthesis      -538 est.                                          4,982 cells, 2,483 SRAMs
slice_place_1  frc_slice  placement      -427.1     -27,570   +12.6      3,173 gcells       6,072 cells beside the banks
=============  =========  =============  =========  ========  =========  ============  ===  ============================

The overflow column gives the gcell edges or entries that the global router
found above their adjusted capacity. The bank's runs ended with free tracks on
every edge, and the slice's did not.
