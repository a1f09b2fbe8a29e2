Slice routing 1 to 3
====================

The first routings of ``frc_slice`` start from the slice RTL of commit
624d548 (unchanged since), synthesized against the view of bank routing 9,
and from the new bank outline of 204.336 x 114.480 um. The slice floorplan
follows from the bank: 477.900 x 238.950 um, channels of 9.936 um between
the banks of a side, and a spine of 69.228 um. Chains 0 to 39 start with 30
top flops each, and the top's own chains hold 561 or 562 flops.

The clock tree takes the banks as macro sinks with the insertion delay of
their view (207 to 249 ps at SS). The five SRAM clock pins are taken off the
tree before it is built and joined afterwards to the leaf net of the nearest
register (10.5 to 13.2 um away).

Routing 1
---------

Detailed routing ended with five markers:

.. code-block:: text

   Lef58SpacingEndOfLine  net:test_scan_in[40] inst:u_bank2  (204.336, 19.096) on M6
   Metal Spacing          net:test_scan_out[0] inst:u_bank2  (204.336, 12.992) on M6
   Metal Spacing          net:test_scan_in[40] inst:u_bank2  (204.336, 19.136) on M6
   Metal Spacing          inst:...u_free_list...u_macro inst:...u_node_store...u_macro  (261.792, 196.752) on M4
   Metal Spacing          net:test_scan_out[10] inst:u_bank3  (273.515, 0.256) on M6

The pin of ``test_scan_in[40]`` stood 0.032 um east of bank 2's edge, since
the south pin region ran from edge to edge of the spine, and its via stack
reached the bank's M6 obstruction. The node store and the free list were
stacked without a gap, and their M4 shapes broke spacing across the seam.

Routings 2 and 3
----------------

Routing 2 stacks the queue SRAMs 2.16 um apart and left one marker, again a
spine pin beside a bank. Routing 3 keeps the spine's pins 1 um clear of the
banks and left none. An eco stage on the routed database now checks the
markers again, mends any with the router, and stops the flow if any remain;
on routing 3 it found none.

===========================  ==========  ==========  ==========
figure                       routing 1   routing 2   routing 3
===========================  ==========  ==========  ==========
router markers               5           1           0
setup, SS (flow)                                     +31.1 ps
hold, FF (flow)                                      +12.3 ps
global route                                         0 short
===========================  ==========  ==========  ==========

Global routing of routing 3 ended with 45 gcell edges above their adjusted
capacity by 46 tracks, all with free tracks. The flow took 3 minutes from
the floorplan to GDS on 8 threads, and a repeat (after a settings file was
reordered) gave the same timing and markers.
