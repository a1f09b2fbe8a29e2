Bank placement 1 and 2
======================

Both runs place the netlist of bank synthesis 1 in the 205.146 x 108 um
outline, with the SRAMs flush with the north edge, 5,333 scan flops swapped in
after the floorplan and ten chains of 533 or 534 flops stitched after the
first global placement. They differ only in the placement density.

At a density of 0.55 (run 1) the placer packed the logic west, next to the
pins. The channel between the last pair of tag SRAMs stayed almost empty, so
the read data of ways 2 and 3 crossed that pair's own channel to reach its
capture flops. The global router found 231 gcell edges over their adjusted
capacity, all with free tracks. At 0.40 (run 2) every channel holds logic, and
no edge is over capacity. Wire length grew from 274 to 346 mm after legalizing,
and the worst setup slack improved by 36 ps.

==============================  ==========  ==========
figure                          density .55  density .40
==============================  ==========  ==========
worst setup slack (ps)          +105.5      +141.6
worst hold slack (ps)           +10.0       +12.4
legalized HPWL (um)             273,824     346,045
gcell edges over capacity       231         0
==============================  ==========  ==========

The flow keeps 0.40. In run 2 the worst endpoints lie within 10 ps of each
other:

======================================================  ==========
endpoint                                                slack (ps)
======================================================  ==========
``test_scan_out[5]``, ``bist_fail[1]`` (349 ps budget)  +141.6
``u_queue.g_entry[3].tag_word_q[7]`` (write-back)       +142.4
``g_way[3].u_check.match`` (tag check)                  +143.4
``u_lru.state[78][1]`` (pseudo-LRU)                     +144.7
``rsp_ecc_uncorr``                                      +150.3
======================================================  ==========

SRAM read to capture does not bind with ideal clocks. In run 2 the tag
read arrives at 240 ps (239.8 ps of derated access, 0.1 ps of wire) and the
worst result read at 290 ps, with 595 ps of slack or more. Clock tree, routing and extraction have not been run,
so these are placement estimates only.
