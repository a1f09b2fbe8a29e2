Slice placement 5
=================

This run placed the slice from the RTL of commit 624d548, after the top
level's rework: a 16-entry descriptor store in the miss handler in place of
the tuple carried through the slot pipeline, a miss FIFO of store entry
numbers, small pending-table write-buffer entries, configuration read at the
late end of the pipeline, and the result path and release engine shortened
for full lookup rate. It used the floorplan of slice placement 3 (soft
blockages over both channels) and the routed bank's abstract and slow view.

Synthesis gave 24,060 cells, 6,815 of them registers, against 27,215 cells
and 9,926 registers in slice placement 2, and estimated the clock met with
3 ps to spare. Placement with repair met every path with ideal clocks:

=================================  ==========  ==========
figure                             placement 4  placement 5
=================================  ==========  ==========
worst setup slack, func at SS      +68.9 ps    +35.6 ps
TNS                                0           0
worst hold slack                   +27.4 ps    +30.3 ps
global route                       1 short     0 short (80 edges over, all with free tracks)
registers                          6,813       6,815
=================================  ==========  ==========

The worst paths end in the result path's stage 2 (``rel_ready`` and the
pending-table word into ``s2_tail``, +35.6 ps) and at the pending table's
address (+41.6 ps). The paths that the design review named, from
``make review-slice`` and ``make review-bank``:

==================================  ===========  ==========================
path                                slack (ps)   run
==================================  ===========  ==========================
hash to bank pins (DR-10)           +416.9       slice placement 5
header pins to the spine (DR-11)    +259.7       slice placement 5
tag check, corrected compare        +176.4       bank placement 3
(DR-12)
pseudo-LRU touch (DR-12)            +171.4       bank placement 3
==================================  ===========  ==========================

The layout check passes on every rule but the chain length: the top's ten
chains hold 681 and 682 flops, over the limit of 600, because the top still
holds 6,815 flops against the 6,000 that ten chains of 600 can take. That
item stays open in ``signoff/pending``.
