Bank clock tree 1
=================

This run took the placed bank one stage further, to see what the clock tree
does to the placed slack. It used the stock tree settings, the post-tree
hook that reads the constraints again with the tree in place, and timing
repair after it. Before it, the scan chains were restitched: each chain is
now a stripe of flops ending at the west edge. In the first stitching the
serpentine left chain ends anywhere, and ``test_scan_out[5]`` came from a
capture flop of tag way 3 at the far east edge, which missed its output
budget by 187 ps once the tree added its latency.

With the new chains the bank places with +118.4 ps of setup slack (ideal
clocks, 5 gcell edges over capacity, all with free tracks), and after the
tree:

=========================  ==========
figure                     after tree
=========================  ==========
worst setup slack (ps)     -162.5
total negative slack (ps)  -5,407
worst flop to flop (ps)    -15.7
worst hold slack (ps)      -274.1
flop to flop hold (ps)     -2.0
hold violations            340
setup skew (ps)            199.5
=========================  ==========

The worst path is the output ``ins_ready`` from ``u_queue.ins_ready``, and
the skew report names the cause: the tree clocks
``u_queue.ins_ready_previous`` 283 ps after the source, and the queue's clock
gates 101 ps after it. Gated branches are balanced coarsely, and the clock
wires are estimated at the platform's value. The next tree run should bound
the skew and use the M5 wire values for the clock, as the sign-off notes on
ASAP7 trees describe. The hold misses lie mostly on port paths and were not
followed further. Routing and extraction were not run.
