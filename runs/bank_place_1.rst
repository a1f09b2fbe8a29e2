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

The flow keeps 0.40. Worst endpoints in run 2, from ``report_checks``:

* the correction write-back from ``u_repair`` into ``u_queue`` entries,
  about +142 ps,
* the syndrome registers of the tag check (``g_way[*].u_check.tag_syndrome``),
  about +150 ps,
* the pseudo-LRU state (``u_lru.state``), +159 ps in run 1.

SRAM read to capture arrives 260 ps after the clock (240 ps of it the
derated access time) and has over 600 ps of slack, so with ideal clocks the
read path does not bind. Clock tree, routing and extraction have not been run,
so these are placement estimates only. Both runs pass the layout check
(utilization 0.566, orientations, halos, pin edge, chains), the flow gate in
all three modes, and ``signoff --early``; the placed netlist was proved equal
to the RTL with ``test_scan_en`` held at 0.
