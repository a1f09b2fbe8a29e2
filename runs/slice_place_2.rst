Slice placement 2
=================

The RTL now computes the CRC-32 as one XOR of masked tuple bits for each
output bit, registers the hash of the result path, and moves several miss
handler updates a cycle later. Synthesis gave 27,215 cells, 9,926 of them
registers, with the clock estimated as missed by 4 ps on a bank scan output.
The placement used the same floorplan as slice placement 1 at a density of
0.60, with the chains restitched towards the south edge.

Every path now meets with ideal clocks. Worst setup slack is +40.1 ps and
hold +12.8 ps:

============================================================  ==========
path                                                          slack (ps)
============================================================  ==========
``test_scan_in[8]`` to ``u_bank0/test_scan_in[8]``            +40.1
``rel_ready`` to ``u_result_path.s2_tail[5]``                 +42.1
``u_fifo.mis_data[89]`` to ``mis_data[89]``                   +43.8
``u_filters.window_number[0]`` to ``lookup_status[2]``        +46.0
result path to the pending table address                      +47.1
header tuple to bank-pair set registers                       +72.6
header pins to the spine                                      +184.1
============================================================  ==========

The hash to bank pins, which missed by 404 ps in slice placement 1, meets by
72.6 ps. The tag check and pseudo-LRU paths stay inside the bank.

Routing is the open problem. The global router reports that 4% of the die
asks for more than detailed routing can fill, up to 160% of capacity near
(247.4, 117.4) um, where the eastern channel meets the spine, with 2,164
gcell edges short of free tracks. The spine and the two 9.888 um channels
carry the pins of four banks, five SRAMs and the slice's own ports. A wider
channel or spine, or the release and verdict buses taken over the banks on
M7, is needed before routing, and that is a floorplan decision against the
specification's 10 um channel limit.

The layout check passes on every rule but one: the top's ten chains hold
992 or 993 flops each, over the limit of 600, because the top has 9,926
scan flops and ten scan ports.
