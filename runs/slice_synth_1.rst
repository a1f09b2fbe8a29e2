Slice synthesis 1
=================

``frc_slice`` was synthesized with the four banks as black boxes timed by the
slow view of the placed bank. It gave 29,115 instances: 29,106 cells, 10,133
of them registers, 54 clock gates, the four banks and five SRAMs. That is 71%
over the planned 17,000 cells, and within the ceiling of 34,000. Cell area is
4,982 um2.

Synthesis estimated the clock missed by 538 ps. The latest path runs from
``u_miss_handler.u_result_path.s1_tuple[98]`` to ``s2_tail[4]`` through about
40 levels of XOR gates, which is a CRC-32 of the result's tuple and the logic
after it in a single cycle:

::

   XNOR2x1  _30316_/B -> Y    140.9
   ...
   INVx6    _31648_/A -> Y   1177.8
   NAND3x1  _35021_/B -> Y   1398.2

This path must be split in the RTL before the top's timing means anything,
because synthesis relaxes the whole clock when one path misses by this much.
Slack of the hash to bank pins, header pins and tag paths at the top was
therefore not judged from this run.
