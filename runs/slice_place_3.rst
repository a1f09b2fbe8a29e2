Slice placement 3
=================

This run placed the slice with the routed bank's abstract and slow view, from
the RTL at commit 0d6ada7, while the top level was still being reworked to
fewer registers. Synthesis gave 23,612 cells, 6,813 of them registers, and
estimated the clock met with 25 ps to spare. Placement ended with 28,384
cells (4,702 um2) beside the banks and SRAMs.

Cause of the congestion
-----------------------

With the floorplan of slice placement 2, global routing finished congested.
Counted from its congestion report, 4,037 gcell edges were over capacity by
9,926 tracks in all, 2,872 of them horizontal edges in the western channel
and 398 in the eastern one. The netlist of slice placement 2 gave 9,322
edges over capacity against the routed bank's views, 2,404 of them short of
free tracks, and up to 199% of capacity near (189.2, 106.0) um.

The picture showed both channels filled with cells from end to end. The
spine holds the cells of the top and five SRAMs, and the placer spread what
did not fit at its density into the channels. Above the banks only M7 is
free, and it runs north to south, so every east to west wire of the slice
crosses a channel on M2, M4 or M6. The local nets of the cells in the
channels took those tracks from the 161 header inputs in the western channel
and the 195 verdict and release outputs in the eastern one.

The bank's pins add to the load at the channel mouths but do not cause it.
``ins_data`` and ``rsp_result`` lie within 25 um of the bank's south edge, so
each north bank brings about 230 pins to the mouth. A north bank flipped in
y would move them to the die's edge, but no step keeps both its M4 and its
M6 pins on the top's tracks (M4 asks for a position 0.024 um off the 0.048 um
grid, M6 for one on the 0.064 um grid), so this was not tried. The pin
windows of the ``vrd_`` and ``rel_`` buses were left as they are, since the
eastern channel was the lighter of the two with this netlist.

Spreading the bank's pins was tried after the fix, on the netlist of
placement 4. With every bank pin held to 20 to 95 um of the bank's edge, the
bank still routed clean and met timing (+75.4 ps setup, +13.3 ps hold), but
the slice then left 2,502 edges over capacity by 3,971 tracks, most of them
vertical in the spine beside the pin bands. The bank's pins stay where its
own placement puts them.

Fix
---

Soft blockages now cover both channels. Global placement keeps its cells in
the spine, and repair still places buffers on the long buses in the channels.

=======================================  ==========  ==============
figure                                   before      with blockages
=======================================  ==========  ==============
setup WNS, ideal clocks (ps)             +41.3       +66.3
setup TNS (ps)                           0           0
hold (ps)                                +14.1       +27.7
gcell edges over capacity                4,037       169
overflow (tracks)                        9,926       185
edges short of free tracks               congested   0
largest demand against capacity                      119%
global placement utilization                         86.5%
=======================================  ==========  ==============

The remaining edges lie in the spine just south of the channel mouths, near
(211, 108) um, where the south banks' control pins meet the buses. The spine
is dense at 86.5% of its free rows, which detailed routing will have to show
it can take. It was not detailed-routed here.

A wider spine was tried with the same blockages. A spine of 51.84 um, with
the north banks kept 9.888 um above the south ones and a strip of rows above
them, gives a die of 462.24 x 231.12 um (4.6% more area). Global routing then
left 15 edges over capacity instead of 183, at +52.7 ps of setup. Both routes
have free tracks on every edge, so the spine stays at 41.58 um unless
detailed routing of the spine fails.

The ten chains hold 681 or 682 flops each, over the limit of 600, because
the top still has 6,813 scan flops and ten scan ports.

Placement 4
-----------

The same flow on the RTL of commit 8800723 gave 23,836 cells and the same
6,813 registers, and placed 28,560 cells (4,704 um2). Setup is +68.9 ps, TNS
0 and hold +27.4 ps with ideal clocks. Global routing left 264 edges over
capacity by 311 tracks, most of them again in the spine south of the channel
mouths, and one edge short of free tracks. That edge, at (246.2, 50.7) um, is
where the global route of a single output net (``net2979``, from the spine
to the output buffer of a verdict or release pin) crosses the edge of bank 3.
The chains still hold 681 or 682 flops.

