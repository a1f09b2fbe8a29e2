Bank routing 1 to 3
===================

These runs took the bank from the placed database to ``6_final.gds`` with the
clock tree settings of bank clock tree 2 and the flow's routing stages at
both corners. Run 1 kept the floorplan as it was, run 2 opened the result
stacks, and run 3 raised the hold margin.

Run 1 routed globally with no gcell edge short of tracks (5 over the
adjusted capacity, all with free tracks) and +48.5 ps of setup at global
routing. Detailed routing then stopped with four faults left:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_05842_ inst:g_way\[1\].u_result_sram.g_256x64.u_macro
       bbox = (31.3840, 66.0000) - (31.4080, 66.0480) on Layer M4
   violation type: Short
       srcs: net:_05970_ net:VSS
       bbox = (61.3920, 66.0480) - (61.4170, 66.0720) on Layer M4

All four lie at y = 66 um, where the two result SRAMs of a column abutted.
The upper SRAM has its lowest pins (``rd_out[0]`` and up) 0.048 um above its
south edge, and the lower SRAM's obstruction on M4 reaches that edge, so a
wire to such a pin has no legal place. In run 2 the lower SRAM of each stack
stands 2.16 um lower (8 rows, 45 M4 tracks), and detailed routing ended with
no faults.

Run 2 repaired hold to 10 ps at the fast corner. After extraction the worst
hold was +3.0 ps, on the port register ``lkp_tuple_q[101]``. Flat timing of a
top reads hold inside a block a few ps worse than the block alone, so run 3
repairs to 15 ps.

The figures come from the routed bank and its SPEF, one corner a session:

=====================================  ==========  ==========  ==========
figure                                 run 1       run 2       run 3
=====================================  ==========  ==========  ==========
hold margin (ps)                       10          10          15
setup, slow (ps)                       +48.5 est.  +90.7       +66.1
setup TNS, slow (ps)                   0           0           0
hold, fast (ps)                        +10.4 est.  +3.0        +7.2
hold, typical (ps)                                 +8.1        +10.2
hold buffers, tree and global route                4,485       5,463
edges short of tracks                  0           0           0
detailed route faults                  4           0           0
clock arrival, slow (ps)                           256.4-286.4 256.4-286.4
port registers from the mean, slow                 -11.7       -11.9
largest clock slew, typical (ps)                   29.7        29.4
area (um2)                             13,107      13,126      13,226
=====================================  ==========  ==========  ==========

Run 1 stopped before extraction, so its slacks are the global route
estimates. In run 3 the worst setup path is the enable of a queue clock gate
(``u_queue.g_entry[1].u_gate``, +66.1 ps), and the worst hold path the input
``lkp_tuple[101]`` at the fast corner. The flow keeps run 3.

The routed bank's power grid reaches 23 nm past the die on its north and
south edges (273 M5 strap ends), which global routing reports for every such
strap. Antenna checks found no violation. No sign-off run has read this
layout yet, and the shift and BIST modes were not timed here.
