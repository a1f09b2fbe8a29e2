Bank routing 9: outline for 56% routed
======================================

Bank routing 8 met timing on an outline of 205.2 x 108.0 um that gave 56%
utilization at the floorplan, counted on the scan netlist. The clock tree,
hold repair on the scan links and port registers, and the other repairs
then grew the cells from 3,854.6 to 4,560.0 um2, so the routed bank stood at
59.6%, above the specification's 56%.

The floorplan now multiplies the cell area of the scan netlist by that
growth (1.183) before it sizes the core, and it sets the width from the
SRAM columns rather than the height: a west strip of 14 um, three pin
channels of 30 um and six SRAM columns give 204.336 um, and the height
follows from the utilization, rounded to the 2.16 um grid of the north
SRAM edge. The south rows gain 6.5 um for logic, and the slice keeps its
2:1 rule with a wider spine.

===========================  ==================  ==================
figure                       bank_route_8        bank_route_9
===========================  ==================  ==================
outline (um)                 205.2 x 108.0       204.336 x 114.480
core (um2)                   22,161.6            23,392.4
cells placed                 34,357              33,379
cell area (um2)              4,688.3             4,647.0
utilization, routed          59.6%               56.3%
setup, SS (sign-off)         +96.2 ps            +98.4 ps
hold, FF (sign-off)          +12.3 ps            +12.0 ps (shift)
static drop                  0.29%               0.18%
router markers               0                   0
===========================  ==================  ==================

The flow ran from the floorplan to GDS in 1 minute 25 seconds on 8 threads.
Its whole sign-off run (bank sign-off 2) passed every check except
record, whose outline and wire length moved as intended; the run after it
recorded them. The utilization figure is the sign-off's own, and the
project's final layout check (``make check-final-bank``) reads 56.35%.
