Lobito-FRC integration notes
============================

The slice ``frc_slice`` is a hardened block for ASAP7 at 943 ps (1.06 GHz)
on the single clock ``clk``. Its spine holds the top logic and five SRAMs
between four placements of the bank partition ``frc_bank`` (``u_bank0`` to
``u_bank3``), each with eight SRAMs. All ports are synchronous to the rising
edge of ``clk``. The behaviour at the ports is defined in the interface
specification, and the outline, grid and budgets are derived in the slice
specification. These notes give what chip integration needs to place,
power, clock, time and test the slice.

Each measured figure names the run that produced it, as the project's run
records name them. The layouts described here are those of release 1.5,
which release run 7 built from a fresh clone and signed off, and whose
project checks (scan shift, flat timing, clock report, capture timing,
final layout checks) and hand-off sets it also ran. The bank is that of
release 1.1 (hold recovery 1 and bank sign-off 6), built again with equal
files. The slice is laid out again from the RTL of slice repair 2, and the
section Release 1.5 gives what changed for integration. The section Speed
grade 1.2 GHz gives what differs in the faster bin of the same slice. The
other runs cited are the testbench runs that sign-off records (bench
workload, bench bist), lookup rate 1 and 2, and the reset check of project
checks 1. Figures that involve the SRAMs are estimates (see Known limits).

Release 1.5
-----------

Release 1.5 repairs a fault of the slice's RTL (slice repair 2): the
rare-port filter and the scan detector now judge a read in the window of
the words that it read, so a window's last updates can no longer be missing
from a count that the filter takes as complete. The slice was laid out
again from synthesis for both grades, on the die and with the signal pins
of release 1.1, and the bank did not change. Against the hand-off set of
release 1.4 (release run 6), the set of release 1.5 compares as follows.

===============================================  ===============================================
files                                            release 1.5 against release 1.4
===============================================  ===============================================
``frc_bank`` LEF, Liberty, netlist, SPEF         equal by checksum
``frc_bank/frc_bank.gds``                        the same layout, written again
``frc_slice/frc_slice.lef``                      equal by checksum
``frc_slice/frc_slice_CORNER.lib``               new layout: every timing arc changed, and the
                                                 ``clk`` pin's load at 1.06 GHz rose from 2.35 fF
                                                 to 10.0 fF (section Clock)
``frc_slice/frc_slice.v``, ``.spef``,            new layout
``frc_slice.gds``
``LEVEL/LEVEL_MODE_CORNER.sdc``                  same budgets; the slice's port delays refer
                                                 to other registers near the new mean clock
                                                 arrival
===============================================  ===============================================

Integration that placed and timed the slice from the views of release 1.4
needs the new slice Liberty views, netlist, SPEF, GDS and constraint files,
and may keep the LEF and the bank's files. The slice's own timing and flat
timing are given in the section Timing figures.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade (``frc_bank_1200`` and ``frc_slice_1200``) is the same
RTL laid out for 833 ps, with SLVT cells beside the LVT ones. It keeps the
footprint of the 1.06 GHz slice, that is the outline, every signal pin at
the same place, layer and size (the grade's project checks compare the two
LEFs pin by pin), and the supply pins. Its LEF differs only by the SLVT
implant layers among the obstructions. The bank's pins inside the slice sit
elsewhere than in the 1.06 GHz bank. The views are committed under
``views/frc_bank_1200`` and ``views/frc_slice_1200``, and ``make
handoff-1200`` builds the grade's hand-off set under
``build/g1200/handoff``, with the same files and checks as the 1.06 GHz
set.

=========================  =================================  =================================
item                       1.06 GHz                           1.2 GHz grade
=========================  =================================  =================================
``clk`` in func and bist   943 ps                             833 ps
header and release ports   380 ps in, 420 ps out              336 ps in, 372 ps out
core ports                 510 ps                             466 ps
test control, ``rst_n``    470 ps                             470 ps
scan data                  470 ps in every mode               470 ps in shift, 83 ps in func
                                                              and bist
bank ports                 566 ps outside the bank            500 ps outside the bank
cell flavours              LVT                                LVT, SLVT (24.5% of the top's
                                                              cells, 2.5% of the bank's)
power on the workload      205.7 mW                           233.8 mW
static drop (top)          2.01%                              2.27%
slice setup, hold          +55.1 ps, +2.9 ps                  +34.5 ps, +3.7 ps
flat setup, hold           +40.5 ps, +5.1 ps                  +2.3 ps, +5.1 ps
=========================  =================================  =================================

All figures are release run 7's. A chip that runs the grade must give each
port the grade's budget, which its constraint files
(``LEVEL_MODE_CORNER.sdc`` of the grade's hand-off set) carry, resolved per
mode and corner as in the 1.06 GHz set. In func
and bist no receiver samples scan data, and the scan ports' 83 ps only keeps
their paths bounded. The SRAM power that the drop assumes is 2.27 mW for a
256x128 macro and 1.14 mW for a smaller one (slice specification, section
Static IR drop at 1.2 GHz). At SS the mean latency of the top's registers is
367.8 ps in the grade, measured by the clock report of the grade's project
checks. Flat timing of the grade reads its worst setup at the output ports
``mis_data[19]`` and ``mis_data[17]`` (+2.3 and +3.2 ps), where the slice's
sign-off reads +35.9 ps at ``mis_data[19]``. Flat timing counts an output
delay from the early clock arrival at its reference register, sign-off from
the late one, and the two differ by 52.3 ps at that register (slice repair
2).

Hand-off set
------------

``make handoff`` builds the complete hand-off set of both levels under
``build/handoff``, from the routed layouts and the committed constraints, and
``make signoff`` ends with it. Each level has a folder, and the slice's
merged GDS and three reports lie beside them. In the file names, LEVEL is
``frc_bank`` or ``frc_slice``, MODE is ``func``, ``bist`` or ``shift``, and
CORNER is ``slow``, ``typical`` or ``fast``.

=================================  ================================================  ==============================
file                               contents                                          used for
=================================  ================================================  ==============================
``LEVEL/LEVEL.lef``                outline, signal and supply pins, obstructions     floorplan, placement, routing
``LEVEL/LEVEL_slow.lib``           timing view at SS (0.63 V, 100 C)                 chip timing with the level as
                                                                                     a block
``LEVEL/LEVEL_typical.lib``        timing view at TT (0.70 V, 25 C)                  as above
``LEVEL/LEVEL_fast.lib``           timing view at FF (0.77 V, 0 C)                   as above
``LEVEL/LEVEL.v``                  final netlist, scan chains stitched               gate-level simulation, flat
                                                                                     timing, scan patterns
``LEVEL/LEVEL.spef``               parasitics of the routed level                    flat timing
``LEVEL/LEVEL_MODE_CORNER.sdc``    constraints of one mode for one corner (slow,     timing the netlist and
                                   typical, fast), each value resolved to a number   parasitics at that corner
``frc_bank/frc_bank.gds``          routed bank with fill                             layout of the bank alone
``frc_slice.gds``                  routed slice with fill, with the bank's layout    chip layout merge and
                                   in each ``frc_bank`` instance                     physical checks
``sdc_comparison.rpt``             each level timed in each mode at SS and FF with   evidence that the resolved
                                   the committed and with the resolved constraints   constraints time the same
                                   of that corner
``flat_timing.rpt``                flat timing of the slice with both levels'        timing across the bank
                                   netlists and parasitics, setup at SS and hold at  boundary
                                   FF in each mode
``manifest.txt``                   size and SHA-256 checksum of each file            checking a copy of the set
=================================  ================================================  ==============================

The target stops when the comparison or flat timing fails. The comparison
times the files of the set alone, each set of constraints in a session of
its own, and fails on a difference of more than 1 ps in the worst slack or in
the worst port path, or on a differing count of failing or timed endpoints.
The manifest is written last, and only when each file is present and not
empty, no cell of a GDS is empty other than the SRAMs, and the ``frc_bank``
cell of the slice's GDS equals the bank's own GDS.

==========================================  ============================  ==========
check                                       result                        run
==========================================  ============================  ==========
resolved against committed constraints      0.00 ps, equal endpoint       release run 7
                                            counts
flat timing, worst setup                    +40.5 ps (func), +40.5 ps     release run 7
                                            (bist), SS
flat timing, worst hold                     +5.1 ps (every mode, FF)      release run 7
``frc_bank`` in the slice's GDS             equal to the bank's GDS       release run 7
files in the manifest                       34                            release run 7
==========================================  ============================  ==========

The Liberty views are written from the routed layout and its parasitics with
propagated clocks, one corner per session. Their constraints are those of
functional mode with the driving cells removed, so a view has no driver on
any input, and ``test_mode``, ``test_scan_en`` and ``test_bist_en`` have no
arcs. The bist and shift modes are timed at the chip with the netlist, the
parasitics and the constraints of that mode. The LEF and Liberty views are
also committed under ``views/``, and sign-off compares them with the views
that it builds again from the layout.

The committed constraints take their port reference from a Tcl procedure
that the sign-off command provides, and choose the mode from the environment
variable ``SIGNOFF_MODE``. The constraints of one mode and corner are written
out by the open timer (OpenROAD) after it has read the committed ones on
the routed DEF with its clock tree, with only that corner's libraries
loaded. Each port
delay then refers to the clock pin of the register nearest the mean clock
arrival at that corner (``-reference_pin``), the register that the timer
picks from the committed constraints at that corner alone. The register
differs from corner to corner, and two registers equally near the mean can
differ by more than 1 ps in their late arrival, so a single file for all
corners (hand-off 1 and 2, written in a session of three corners) timed the
slice's port paths at SS up to 2.15 ps off the committed constraints (release
run 2). These files serve for timing the level's netlist and parasitics at
their corner, and the timer must accept a reference pin on a port delay. Up
to release 1.1 the router's timer wrote them, and its pick of the reference
register differed from the open timer's at SS in func, so the slice's port
paths compared up to 0.83 ps apart (hand-off 3). Only the open OpenROAD has
read them (hand-off 1 to 3, release runs 4 to 7).
They are written first as ``build/frc_LEVEL/views/frc_LEVEL_MODE_CORNER.sdc``, beside
the other files of each level that ``make handoff-bank`` and ``make
handoff-slice`` write there, and are then gathered into the set.

The slice's GDS is the one that the flow writes, with the bank's GDS merged
into it. The merge adds the shapes of cells of the same name into one cell,
so the cells that both levels use (109 standard cells and vias in hand-off 1)
hold each of their shapes twice. The copies are identical.

Outline and pins
----------------

=========  ======================  ============  ==========================================
level      outline (um)            area (um2)    placement
=========  ======================  ============  ==========================================
slice      469.260 x 234.630       110,102.5     chip
bank       204.336 x 112.320       22,951.0      four times in the slice, flush with the
                                                 slice's west, east and south edges
=========  ======================  ============  ==========================================

==============  ========================  ===========  ==============
instance        origin in the slice (um)  orientation  bank pins face
==============  ========================  ===========  ==============
``u_bank0``     0, 122.304                MY           east
``u_bank1``     264.924, 122.304          R0           west
``u_bank2``     0, 0                      MY           east
``u_bank3``     264.924, 0                R0           west
==============  ========================  ===========  ==============

The spine runs from x 204.336 to 264.924 um (60.588 um), and the channels
between the north and south banks run from y 112.320 to 122.304 um
(9.984 um, hold recovery 1).

Slice pins
~~~~~~~~~~

Each interface has a window on one edge. Pins on the west and east edges
sit at the mouths of the channels, and pins on the north and south edges over
the spine, at least 1 um from the banks. Positions are pin centres, measured
from the slice's lower left corner in R0, as the slice's LEF view places
them.

=================================  =====  =====  ======  =====================
interface                          pins   edge   layers  span (um)
=================================  =====  =====  ======  =====================
header, ``hdr_``                   162    west   M4, M6  y 112.428 to 122.192
verdict, ``vrd_``                  97     east   M4, M6  y 113.868 to 122.028
release, ``rel_``                  98     east   M4, M6  y 112.428 to 122.192
miss, ``mis_``                     130    north  M5, M7  x 209.676 to 241.980
result, ``res_``                   194    north  M5, M7  x 239.292 to 259.116
scan chains                        100    south  M5, M7  x 205.356 to 263.916
test controls                      5      south  M7      x 216.144 to 246.288
``clk``                            1      south  M7      x 237.008
``rst_n``                          1      south  M5      x 242.940
=================================  =====  =====  ======  =====================

The scan chains are ``test_scan_in[49:0]`` and ``test_scan_out[49:0]``, and
the test controls are ``test_mode``, ``test_scan_en``, ``test_bist_en``,
``test_bist_done`` and ``test_bist_fail``.

A pin shape is 0.024 um wide and 0.084 um deep on M4 and M5, and 0.032 um
wide and 0.069 um deep on M6 and M7. Pins on one layer stand at least one
track apart (0.048 um on M4 and M5, 0.064 um on M6 and M7), and the two layers
of an edge interleave.

The slice's LEF obstructs M1 to M9 over the whole outline. Chip routing
cannot cross the slice on any metal up to M9, and the only routing layer
that the LEF leaves free above the slice is the kit's Pad layer. Inside,
signals are routed on M2 to M7, and M8 and M9 carry power only.

Bank pins
~~~~~~~~~

The bank's pins are all on one edge, the west edge in R0, which faces the
spine in the slice. The bank's LEF obstructs M1 to M6 over its outline, so
the slice routes over a bank on M7 alone. Positions are pin centres from the bank's
south edge.

============================  =====  ======  ======================
interface                     pins   layers  span (um)
============================  =====  ======  ======================
lookup and response           188    M4, M6  y 3.372 to 111.276
insert queue                  184    M4, M6  y 9.132 to 111.468
initialization walk           9      M4, M6  y 60.396 to 108.048
BIST                          25     M4, M6  y 23.056 to 69.228
scan (``test_``)              22     M4, M6  y 4.496 to 110.796
``clk``                       1      M6      y 70.416
``rst_n``                     1      M4      y 60.492
============================  =====  ======  ======================

Power
-----

The slice has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal. Its supply
pins are the M9 straps, and the bank's are its M6 straps, which the slice's
M7 straps join. The pins below and the M8 straps are those of the LEF views
of release 1.5.

=====  ======  =====  ==================================================================
level  net     layer  pins
=====  ======  =====  ==================================================================
slice  VDD     M9     19 straps, 1.6 um wide and full height, x 12.4 + 25 k to
                      14.0 + 25 k um (k = 0 to 18)
slice  VSS     M9     19 straps, 1.6 um wide and full height, x 9.2 + 25 k to
                      10.8 + 25 k um
bank   VDD     M6     21 straps, 0.288 um wide and full width, y 0.753 + 5.4 k um
                      (k = 0 to 20)
bank   VSS     M6     21 straps, 0.288 um wide and full width, y 0.369 + 5.4 k um
=====  ======  =====  ==================================================================

The slice's grid is built as follows. Pitches repeat a pair of one ``VDD``
and one ``VSS`` strap, spacing is the gap between the two straps of a pair,
and offsets are those given to the grid generator.

=====  ==========  ===============================  ==========  =========  =========  =========
layer  direction   use                              width (um)  spacing    pitch      offset
=====  ==========  ===============================  ==========  =========  =========  =========
M1/M2  rows        rails in the spine and channels  0.018                  0.27
M5     vertical    straps in the spine and          0.12        0.072      5.4        0.3
                   channels
M5     vertical    straps over each spine SRAM      0.12        0.072      1.35       1.0
M6     horizontal  straps in the spine and          0.288       0.096      5.4        0.513
                   channels
M7     vertical    straps over the whole die,       0.544       0.448      10.8       1.0
                   joined to the banks' M6 pins
M8     horizontal  straps over the whole die        1.6         1.0        5.4        2.0
M9     vertical    straps, supply pins              1.6         1.6        25.0       10.0
=====  ==========  ===============================  ==========  =========  =========  =========

The M8 straps lie at y 1.2 + 5.4 k to 2.8 + 5.4 k um for ``VSS`` and
3.8 + 5.4 k to 5.4 + 5.4 k um for ``VDD`` (k = 0 to 42), 43 of each. Vias
from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 0.114 um,
because the default arrays stand closer than the kit's cut spacing allows.

The chip grid must connect to each M9 strap of both nets, from the Pad layer
above or with chip straps laid over them. M9 elsewhere over the slice is
obstructed. The drop figures below were computed with each net fed over its
whole M9 pins. The LEF also lists short pieces of M1, M2, M5, M6 and M8 at
the outline as supply pins. They are the cut ends of the slice's rails and
straps and need no connection.

=====  ============================  ============  =======  ================
level  power on the workload         static drop   limit    run
=====  ============================  ============  =======  ================
bank   42.2 mW                       0.18%         0.6%     release run 7
slice  205.7 mW, of which 189.7 mW   2.01% (VDD)   2.4%     release run 7
       in the banks and SRAMs
=====  ============================  ============  =======  ================

The slice's drop includes the drop on its grid down to the banks' M6 pins,
and a bank's drop adds to it. The two shares make up a limit of 3% of the
supply, derived in the slice specification, section Static IR drop, which
also sets the power counted for each SRAM.

Clock
-----

``clk`` enters on the south edge over the spine. Its load and insertion
delay are given by the Liberty views, which tabulate the insertion delay as a
minimum and a maximum clock tree path against the input transition at the
pin. The values below are those of a rising edge with an input transition of
20 ps, from the Liberty views of release 1.5.

=====  ======  ========  ===================  ===================
level  corner  pin load  min clock tree path  max clock tree path
=====  ======  ========  ===================  ===================
slice  SS      10.02 fF  329.8 ps             421.3 ps
slice  TT      10.20 fF  246.8 ps             313.9 ps
slice  FF      10.47 fF  197.9 ps             252.6 ps
bank   SS      7.12 fF   216.5 ps             255.0 ps
bank   TT      7.21 fF   157.4 ps             189.8 ps
bank   FF      7.35 fF   123.5 ps             153.5 ps
=====  ======  ========  ===================  ===================

The slice's tree root buffer (``clkbuf_0_clk``) sits 53 um north of the
``clk`` pin in release 1.5, so the pin also sees that wire, 7.8 fF of the
10.0 fF at SS. In the 1.2 GHz grade the buffer sits at the pin (2.35 fF),
as the load of release 1.4's view (2.35 fF) shows it did there.

The clock report of release run 7 gives the arrival at the slice's
registers from the ``clk`` pin, late at SS and early at FF, with derates and
the slice's parasitics. The port registers are the top registers on paths
from input ports or to output ports, and they are the reference of the port
budgets below. The top's 128 observe flops are clocked only in test mode
and are not counted.

=================================  ======  =========  ======  ======  ======  ======
registers                          corner  count      min     mean    max     skew
=================================  ======  =========  ======  ======  ======  ======
port registers                     SS      832        384.1   393.0   406.7   22.6
port registers                     FF      832        199.5   204.3   212.7   13.2
all top registers                  SS      6,839      381.2   392.4   406.7   25.5
all top registers                  FF      6,839      196.4   204.2   213.6   17.2
bank registers, flat, four banks   SS      4 x 5,121  379.3           417.5
bank registers, flat, four banks   FF      4 x 5,121  193.6           219.2
=================================  ======  =========  ======  ======  ======  ======

All values are in ps. Across the bank boundary the skew from a top register
to the bank register that it sends to ranged from -9.5 to +25.6 ps at SS
and from -7.6 to +14.6 ps at FF, and from a bank register to the top
register from -18.6 to +11.2 ps at SS and from -8.2 to +7.7 ps at FF, over
the four banks. Sign-off of the slice in release run 7 read a port register
skew of 14.0 ps with a mean latency of 367.9 ps at SS, and a clock slew of
28.1 ps at TT. Sign-off of the bank read a port register skew of 15.2 ps
with a mean latency of 247.8 ps at SS, and a clock slew of 27.9 ps at TT.

Chip clock tree synthesis should take the slice's ``clk`` pin as a macro
sink with the insertion delay of its Liberty view, so that the slice's port
registers are clocked together with the chip registers that they talk to.
OpenROAD's tree builder reads that delay from the view unless it is run with
``-no_insertion_delay``. The slice's tree was built in the same way, with
the banks' ``clk`` pins as macro sinks and the insertion delay of the bank's
view, and with a skew bound of 50 ps.

Budgets
-------

Slice ports
~~~~~~~~~~~

The port budgets count from the mean clock arrival at the slice's
registers. An input delay is the time that the chip takes before the slice
pin, and an output delay the time that it takes after it. The slice keeps
the period less the external delay and the 28 ps of setup uncertainty. The
same delays apply in func, bist and shift mode. Each input, ``clk``
included, is driven by ``BUFx4_ASAP7_75t_L``, and each output drives 5 fF.
For hold, each input delay and each output delay has a minimum of 0 ps, so an
input is assumed to change no earlier than the reference edge, and an output
may change right after it. The reference register's clock arrives at the
mean of the registers, 365.5 ps after the ``clk`` pin at SS and 219.5 ps at
FF in func (the constraint writer's log, release run 7). A chip register
that drives an input must
therefore launch late enough that its clock arrival, clock-to-output delay
and wire delay add up to no less than the clock arrival at the slice's
``clk`` pin plus the slice's mean internal latency to its registers. The
budgets are derived in the slice specification, section Budgets.

=================================  ===  ==========  ==========  ===========
ports                              dir  delay, max  delay, min  left to the
                                                                slice
=================================  ===  ==========  ==========  ===========
``hdr_valid``, ``hdr_data``        in   380 ps      0 ps        535 ps
``hdr_ready``                      out  420 ps      0 ps        495 ps
``vrd_valid``, ``vrd_data``        out  420 ps      0 ps        495 ps
``rel_ready``                      in   380 ps      0 ps        535 ps
``rel_valid``, ``rel_data``        out  420 ps      0 ps        495 ps
``mis_ready``                      in   510 ps      0 ps        405 ps
``mis_valid``, ``mis_data``        out  510 ps      0 ps        405 ps
``res_valid``, ``res_data``        in   510 ps      0 ps        405 ps
``res_ready``                      out  510 ps      0 ps        405 ps
test control and scan inputs       in   470 ps      0 ps        445 ps
test control and scan outputs      out  470 ps      0 ps        445 ps
``rst_n``                          in   470 ps      0 ps        445 ps
=================================  ===  ==========  ==========  ===========

The last column is for the period of 943 ps.

The descriptor's length field, ``hdr_data[55:40]``, is carried on the header
port but read by no logic of the slice, so those 16 pins have no timing arcs.

Bank ports
~~~~~~~~~~

Each bank port is registered inside the bank near its pin. The slice takes
60% of the period outside the bank for its register, wire and buffers, and
the bank keeps 943 - 566 - 28 = 349 ps for each path between a pin and its
register. In shift mode the fraction is kept, 3,000 ps of the 5 ns period.
As at the slice, the delays count from the mean clock arrival at the bank's
port registers (247.8 ps after the bank's ``clk`` pin at SS and 144.6 ps at
FF in bank sign-off 6), each input is driven by ``BUFx4_ASAP7_75t_L`` and
each output drives 5 fF. Each input has a minimum delay of 15 ps in every
mode, and each output one of 0 ps. A top register that drives a bank input
must therefore deliver it no earlier than 15 ps after the bank's mean
register clock, as the slice specification derives in section Bank budgets.

====================================  ===  ==========  ==========
ports                                 dir  delay, max  delay, min
====================================  ===  ==========  ==========
lookup, ``lkp_*``                     in   566 ps      15 ps
response, ``rsp_*``                   out  566 ps      0 ps
insert queue, ``ins_*`` inputs        in   566 ps      15 ps
``ins_ready``, ``ins_wait``           out  566 ps      0 ps
initialization walk, ``clr_*``        in   566 ps      15 ps
BIST, ``bist_*`` inputs               in   566 ps      15 ps
``bist_fail``                         out  566 ps      0 ps
scan, ``test_*`` inputs               in   566 ps      15 ps
``test_scan_out``                     out  566 ps      0 ps
``rst_n``                             in   566 ps      15 ps
====================================  ===  ==========  ==========

Flat timing checks the minimum input delay at each bank in every hold
session. The table gives the earliest arrival of each input group after the
bank's mean register clock, over the four banks at FF in func mode, for
both grades (release run 7). Bist mode gave the same arrivals, and shift
mode each one 0.1 to 0.2 ps later.

==============================  ========  =============
inputs                          1.06 GHz  1.2 GHz grade
==============================  ========  =============
lookup, ``lkp_*``               40.4 ps   27.5 ps
insert queue, ``ins_*``         46.0 ps   46.2 ps
initialization walk, ``clr_*``  56.1 ps   68.8 ps
BIST, ``bist_*``                35.8 ps   38.3 ps
scan, ``test_*``                49.5 ps   60.4 ps
``rst_n``                       129.1 ps  58.3 ps
==============================  ========  =============

Timing figures
~~~~~~~~~~~~~~

Setup is timed at SS and hold at FF, each with 5% OCV, and with 28 ps of
setup and 8 ps of hold uncertainty in all modes. Sign-off of the slice reads
the banks through their Liberty views, while flat timing reads both levels'
netlists and parasitics. Shift mode leaves ``test_scan_en`` free, so its
figures cover shift, capture and the scan enable's own paths.

==========================  ===============  =============  ======================
check                       mode             worst slack    run
==========================  ===============  =============  ======================
setup, bank                 func, bist       +75.8 ps       release run 7
hold, bank                  all modes        +3.2 ps        release run 7
setup, slice                func, bist       +55.1 ps       release run 7
hold, slice                 all modes        +2.9 ps        release run 7
setup, flat                 func             +40.5 ps       release run 7
setup, flat                 bist             +40.5 ps       release run 7
setup, flat                 shift            +2,496.7 ps    release run 7
hold, flat                  all modes        +5.1 ps        release run 7
setup, bank                 shift            +912.5 ps      release run 7
setup, slice                shift            +3,401.3 ps    release run 7
==========================  ===============  =============  ======================

The flow repairs hold once, on the extracted routes after detailed routing,
in one round for each mode, so the shift round has ``test_scan_en`` free
(hold recovery 1). The capture timing check of release run 7 found no
endpoint missing setup or hold in any mode at either level, among them the
scan enable pins, the scan links and the collars' observe flops.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and is timed like data.
The top registers it once and drives each bank's reset, which the bank
registers again. A reset of one cycle has the same effect as a longer one.
After the reset pipeline releases, the initialization walk runs for 256
cycles, one set per cycle. It clears the tag words, zeroes the filter SRAMs
and fills the free list. The rules at the ports are given in the interface
specification, section Reset.

In the table, R is the first edge that samples ``rst_n`` high again. A ready
is "high after edge n" when it is loaded high at edge n, so that the first
transfer can take place at edge n + 1. The edges follow from the RTL of the
reset pipeline, the walk and the ready flops, and they hold for a reset of
any length. The testbench's reset run checks that neither ready rises within
256 cycles of the end of reset.

=========  ===========================  ===========================================
port       ready                        first transfer
=========  ===========================  ===========================================
``hdr_``   high after edge R + 258      edge R + 259
``res_``   high after edge R + 259      edge R + 260
``vrd_``   none                         ``vrd_valid`` high after edge R + 270 at
                                        the earliest, 11 cycles after the first
                                        descriptor
``mis_``   ``mis_ready`` from the chip  after the first descriptor with verdict
                                        miss or untracked
``rel_``   ``rel_ready`` from the chip  after the first result
=========  ===========================  ===========================================

``hdr_ready`` and ``res_ready`` are cleared from ``rst_n`` itself, so both are
low after the first edge that samples ``rst_n`` low. The reset check of
project checks 1 found all valid, ready, done and fail outputs of the slice
known from the second edge of reset on, starting from unknown flops.

The walk also runs when ``test_bist_en`` falls. With F the first edge that
samples ``test_bist_en`` low, ``hdr_ready`` is high after edge F + 260 and
``res_ready`` after edge F + 261.

Test
----

Modes
~~~~~

The constraints time three modes, which the test controls select, with
``clk`` as the only clock in each.

======  ==========  =============  ================  ================  ==================================
mode    ``clk``     ``test_mode``  ``test_scan_en``  ``test_bist_en``  use
======  ==========  =============  ================  ================  ==================================
func    943 ps      0              0                 0                 traffic
bist    943 ps      0              0                 1                 memory BIST at speed
shift   5 ns        1              free              free              scan shift and capture
======  ==========  =============  ================  ================  ==================================

In shift mode ``test_scan_en`` is left free, so that both shift
(``test_scan_en`` high) and capture (``test_scan_en`` low) are timed at 5 ns.
Capture at the functional period is not timed. ``test_mode`` must be high
during shift and capture, because the collars' observe flops are clocked
only while it is high. Each clock gate has its test enable on
``test_scan_en``, so all gated registers are clocked during shift.

Scan chains
~~~~~~~~~~~

The slice has 50 chains of muxed-D scan flops (``SDFHx1`` to ``x3``). The
flops have ``QN`` only, and each flop inverts the shifted data once. Chain
*i* runs from ``test_scan_in[i]`` to ``test_scan_out[i]``. Chain 10 *b* + *j*
(*b* 0 to 3, *j* 0 to 9) starts with a segment of top flops and then runs
through chain *j* of bank *b*. Chains 40 to 49 hold top flops only. The
segment size follows from the flop counts when the chains are stitched, and
is 33 flops in release 1.5.

===========  ======================  ======================  ==========================
chains       inputs, x (um)          outputs, x (um)         contents
===========  ======================  ======================  ==========================
0 to 9       205.356 to 233.100      205.456 to 205.904      top segment, ``u_bank0``
10 to 19     240.912 to 263.888      263.532 to 263.868      top segment, ``u_bank1``
20 to 29     208.208 to 245.840      205.392 to 205.776      top segment, ``u_bank2``
30 to 39     240.588 to 262.092      263.340 to 263.772      top segment, ``u_bank3``
40 to 49     216.336 to 263.916      217.232 to 253.072      top only
===========  ======================  ======================  ==========================

The pin positions are those of the slice's LEF view. The chain lengths
below are those of the scan shift of release run 7, which shifted a random
sequence through each chain of the final netlists and found all 50 chains
passing. No chain may hold more than 600 flops.

===========  =================================  ==========  ================
chains       flops                              total       run
===========  =================================  ==========  ================
0 to 39      565 (chains 0, 10, 20 and 30)      22,636      release run 7
             or 566
40 to 49     564 (chains 40, 43 and 46) or 565  5,647       release run 7
all 50       564 to 566                         28,283      release run 7
===========  =================================  ==========  ================

Each bank alone has 10 chains of 532 or 533 flops on its
``test_scan_in[9:0]`` and ``test_scan_out[9:0]`` (release run 7).

Memory BIST
~~~~~~~~~~~

One controller at the top tests all 37 SRAMs at once with the march of the
interface specification, section BIST. A BIST run goes as follows:

#. Keep ``clk`` at 943 ps, ``test_scan_en`` low and ``test_mode`` low. Raising
   ``test_mode`` only clocks the collars' observe flops, which BIST does not
   need.
#. Raise ``test_bist_en``. Traffic ends, as the interface specification
   describes in section BIST.
#. Wait for ``test_bist_done``. The bench bist run of release run 7 saw it
   rise 3,603 cycles after ``test_bist_en`` rose.
#. Read ``test_bist_fail``, the OR of all fail bits. Both outputs hold until
   the next BIST or reset.
#. Lower ``test_bist_en``. The walk runs and traffic resumes (see Reset). The
   walk keeps the BIST results.
#. Read the register ``BIST_RESULT`` with a configuration packet to find the
   failing SRAMs.

A configuration packet is a descriptor on the header port. To read a
register, it carries:

=====================  ===========================================
``hdr_data`` bits      value
=====================  ===========================================
159:152                ``8'h01`` (read)
143:128                ``16'h0002`` (``BIST_RESULT``)
39:24                  ``16'h88B5`` (configuration packet)
23:0                   handle, echoed in the verdict
=====================  ===========================================

The verdict carries code ``8'h05`` in ``vrd_data[7:0]`` and the register in
its result field, so the fail bit of SRAM *i* is ``vrd_data[16 + i]`` and the
done bit (bit 37) is ``vrd_data[53]``. ``STATUS`` (``16'h0001``) shows the
done and fail outputs in bits 1 and 2. The registers are defined in the
interface specification, section Registers.

=============  ==================  =========================================================
SRAM           memory              instance
=============  ==================  =========================================================
8 b + w        bank *b*, tag       ``u_bankB/g_way[W].u_tag_sram.g_256x128.u_macro``
               way *w*
8 b + 4 + w    bank *b*, result    ``u_bankB/g_way[W].u_result_sram.g_256x64.u_macro``
               way *w*
32             pending table       ``u_miss_handler.u_pending_table.u_sram.g_256x128.u_macro``
33             node store          ``u_miss_handler.u_node_store.u_sram.g_256x32.u_macro``
34             free list           ``u_miss_handler.u_free_list.u_sram.g_256x32.u_macro``
35             rare-port counters  ``u_miss_handler.u_filters.u_rare_sram.g_256x32.u_macro``
36             scan detector       ``u_miss_handler.u_filters.u_scan_sram.g_64x28.u_macro``
=============  ==================  =========================================================

Known limits
------------

The SRAM macros of the kit have a typical timing view only. The constraints
derate the SRAMs' delays by 10% early and late, which covers the slow and fast
corners (the access of 218 ps is timed as 240 ps at SS). Timing figures
that involve an SRAM, and the Liberty arcs that pass one, are estimates. The
SRAMs are cells without layout in the GDS files, because the kit's SRAM
macros have none.

The lookup rate falls short of the requirement for random traffic. The
slice takes a descriptor every cycle while no 4 consecutive descriptors hold
more than one lookup that misses in its bank, no 4 consecutive cycles bring
more than one result, and no bank takes 8 lookups in a row while it holds a
queued write, as the interface specification states in section Ready and
throughput. The pending table's port is then busy 3 cycles in 4, the 75%
limit that the slice specification sets in section Occupancy. Misses at a
quarter on average but at random, as the hash and the traffic place them,
break these bounds now and then and lower ``hdr_ready``. Nothing is lost.
The requirement of one lookup per cycle with misses and inserts at up to a
quarter is therefore not met for such traffic.

==================================================  =====================  ================
traffic, misses at a quarter                        lookups per 1000       run
                                                    cycles
==================================================  =====================  ================
misses spaced evenly, hits rotated over the banks   1000                   lookup rate 1
misses spaced evenly, banks as hashed (100 seeds)   worst 999.9, mean      lookup rate 2
                                                    999.99
misses at random, results 30 to 60 cycles later,    worst 996.2, mean      lookup rate 2
at most one in 4 cycles (100 seeds, 10,000 cycles)  999.66
as above over 100,000 cycles (40 seeds)             worst 976.5, mean      lookup rate 2
                                                    986.53
as above, results up to one in 3 cycles             worst 999.2, mean      lookup rate 2
                                                    999.45
misses in groups of up to 5                         1000                   lookup rate 1
misses in groups of 6                               915                    lookup rate 1
misses in groups of 8                               861                    lookup rate 1
bench workload                                      1000                   release run 7
==================================================  =====================  ================

With random misses the cores, which answer at most once in 4 cycles, fall
behind whenever a window holds more than a quarter of misses, and the
pending table and node reserve fill. Over long windows that backlog keeps
growing, which gives the 976.5.

These items are known and do not fail any check:

* The top holds 6,967 flops of its 24,555 synthesized cells (release run
  7), more than its ten chains of 600 take, so each bank chain starts with 33
  top flops. The longest chain holds 566 (release run 7).
* Scan capture and shift are covered by the static timing of shift mode
  alone, not by simulation.
* The bank's Liberty views are written in functional mode, so the
  ``test_scan_in[9]`` and ``test_scan_en`` pins of the four banks carry no
  check in them. Across the bank boundary these pins are timed only by flat
  timing, which passes shift mode at FF with +5.1 ps (release run 7).
* The spine is 60.6 um wide against the 40 um estimate of the slice
  specification, since the 2:1 outline fixes the slice's width from the
  bank, which came out taller than estimated.
* Release run 7 caught 28 of the bank's 30 mutants and 18 of its 20 mutants
  in control logic. At the 1.06 GHz slice sign-off's own analysis judged
  the counters' reset (mutant 21), a walk request (31) and the release
  engine's clear (103) equivalent, set the node store's capture enable (28)
  aside, and left the owed filter verdict (94) surviving, 19 of 20 control
  mutants caught. At the 1.2 GHz slice it caught 28 of 30 and 18 of 20 and
  left 21, 28, 94 and 103 without a verdict. The release engine's clear and
  the node store's capture enable are proved equivalent where their outputs
  are read (mutant proofs 1), and the counters' reset and the owed filter
  verdict are caught by the unit tests, which sign-off does not run.
