Slice placement 1
=================

The slice was placed with the four banks as the placed bank's abstract and
slow view, in the 451.98 x 225.99 um die with its 41.688 um spine and
9.888 um channels. The netlist came from a later synthesis than slice
synthesis 1, after the miss handler changed: 28,759 cells, 9,910 registers,
with the clock estimated as missed by 435 ps. A first placement at a density
of 0.40 (on the earlier netlist) drew the warning that the target was too
low for the free area, so this run uses 0.60.

Movable cells take 6,072 um2 of the 10,786 um2 left beside the banks, the
SRAMs and the taps, so the spine and channels are 56% full. Global routing
finished with congestion: 3,173 gcell entries are over capacity, most of
them in the spine, where the pins of four banks and five SRAMs meet. The
picture (``frc_slice_placed.png``) shows the spine and both channels full of
cells.

Timing at SS in func, ideal clocks, estimated wires:

========================================================  ==========
path                                                      slack (ps)
========================================================  ==========
result tuple to pending table address (``u_result_path``  -427.1
``.s1_tuple`` to ``u_pending_table`` ``addr_in``)
header tuple to bank-pair set registers (``u_header``     -404.4
``.desc_tuple`` to ``u_hash.pair_set``)
bank response pins to pending table address               -209.9
result port to ``u_result_path.s2_tail``                  -56.1
outputs (``mis_data[16]``)                                +4.4
bank input pins (``u_bank0/test_scan_in[6]``)             +54.9
header pins to the spine (``hdr_`` to ``u_header``)       +130.7
========================================================  ==========

Worst setup slack is -427.1 ps, total -27,570 ps, hold +12.6 ps. The two worst
groups both run through a CRC-32 of the 104-bit tuple, which synthesis builds
as a chain of about 30 XOR levels from the bit-serial loop in ``frc_crc32``.
Alone between two registers that loop missed 943 ps by 293 ps in synthesis.
Written instead as one XOR reduction for each output bit over a mask computed
at elaboration, it met with 220 ps to spare in 706 cells instead of 1,197,
and gave the same result as the loop on the zero tuple and 20,000 random
tuples in simulation. That change to the RTL is the first fix for the hash to
bank pins and for the result path. The bank response reaches the
pending table address in the same cycle, which the RTL must register first.
The header path to the spine meets with 131 ps. The tag check and
pseudo-LRU paths lie inside the bank and meet there by 143 ps and
145 ps.

Not checked at this level: chain lengths (the top's ten chains hold 985 or
986 flops, over the limit of 600, because the top has 9,851 scan flops),
the layout check, the clock tree and routing.
