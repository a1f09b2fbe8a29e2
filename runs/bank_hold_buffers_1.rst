Bank hold buffers 1
===================

The timing repair names every buffer that it inserts for hold ``hold<n>``.
The routed bank holds 5,893 of them, which is 17.7% of its 33,379 cells and
equals the sum that its logs report (3,295 after the clock tree, 1,311 after
global routing and 1,287 after detailed routing). The slice's top holds
7,028 more, so the slice carries 4 x 5,893 + 7,028 = 30,600.

.. code-block:: text

   make hold-buffers
   make hold-buffers-bad

Both levels are the layouts of commit 4da4abe. The bank's database was
rebuilt from the same files before this run, and its netlist and SPEF are
byte for byte those of that layout's hand-off views. The count follows each
buffer forward, past further buffers and inverters and through logic, to the
register, SRAM or bank pins that it feeds, and back to the port or cell that
drives its chain. A buffer counts once, for the first cause that fits in
this order:

#. scan links: it feeds an SI pin,
#. SRAM pins: it feeds an SRAM input,
#. bank pins: it feeds a bank input or its chain starts at a bank output,
#. port registers: its chain starts at an input port, or it feeds a D pin
   whose cone starts at an input port other than ``clk``, or an output port,
#. other.

Counts
------

==============  ======  =====  ======  =====
cause           bank    share  top     share
==============  ======  =====  ======  =====
port registers  857     14.5%  400     5.7%
scan links      3,520   59.7%  5,160   73.4%
SRAM pins       265     4.5%   1,077   15.3%
bank pins       0       0.0%   0       0.0%
other           1,251   21.2%  391     5.6%
total           5,893          7,028
==============  ======  =====  ======  =====

Of the bank's port registers, 847 sit on chains that start at the input
port itself. Of the bank's other buffers, 1,242 sit on chains driven by logic,
nearly all into D pins whose cone holds no input port.

=======================  =====  =====
master                   bank   top
=======================  =====  =====
``BUFx2_ASAP7_75t_L``    1,774  3,121
``HB1xp67_ASAP7_75t_L``  1,602  1,207
``HB2xp67_ASAP7_75t_L``  1,473  674
``BUFx4_ASAP7_75t_L``    1,040  2,026
``BUFx3_ASAP7_75t_L``    4      0
=======================  =====  =====

The check was seen to fail on the placed bank, which has no hold buffers
(``FAIL no instance is named hold<n>``).

Slack left
----------

Hold slack of the worst path through each buffer, at FF in shift mode (where
every flop is clocked), in ps:

==============  =====  ===  =====  =====  =====  ===
level, cause    < 10   <20  < 30   < 50   >= 50  untimed
==============  =====  ===  =====  =====  =====  ===
bank, port      0      141  713    3      0      0
bank, scan      0      51   2,259  1,210  0      0
bank, SRAM      0      0    8      212    45     0
bank, other     0      0    633    618    0      0
top, port       0      0    156    234    9      1
top, scan       0      37   2,922  2,200  1      0
top, SRAM       0      0    41     823    213    0
top, other      0      0    107    270    14     0
==============  =====  ===  =====  =====  =====  ===

Sample paths
------------

A port register of the bank. The input may change at the mean clock
arrival, while its register's clock arrives 20 ps later:

.. code-block:: text

   135.6  135.6   clock network delay (propagated)
     0.0  135.6 v input external delay
     0.8  136.4 v ins_data[39] (in)
    10.2  146.6 v hold6668/Y (BUFx2_ASAP7_75t_L)
     9.6  156.2 v hold6669/Y (BUFx2_ASAP7_75t_L)
     9.6  165.8 v hold6670/Y (BUFx2_ASAP7_75t_L)
     9.5  175.3 v hold6671/Y (BUFx2_ASAP7_75t_L)
    20.5  195.8 v input138/Y (HB2xp67_ASAP7_75t_L)
     0.2  196.1 v ins_data_q[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   155.9  155.9   clock network delay (propagated)
     8.0  163.9   clock uncertainty
     6.0  169.9   library hold time
                   26.2   slack (MET)

A scan link of the bank, from a collar observe flop whose clock arrives
33 ps before that of the next flop in the chain:

.. code-block:: text

   130.3  130.3   clock network delay (propagated)
    26.6  156.9 v g_way[1].u_tag_sram.observe_wdata[9]$_DFF_P_/QN
                  five BUFx2_ASAP7_75t_L, hold7983 to hold10250
    49.6  206.5 v u_queue.g_history[0].tuple_q[89]$_DFF_P_/SI
   163.4  163.4   clock network delay (propagated)
     8.0  171.4   clock uncertainty
    -5.9  165.5   clock reconvergence pessimism
     5.9  171.4   library hold time
                   35.1   slack (MET)

What the counts suggest
-----------------------

Scan links take most of the buffers: 60% in the bank and 73% at the top. A
link runs from QN straight to the next SI, so it must cover by itself the
skew between the two flops, the 8 ps uncertainty, the hold time and the
repair's 10 ps margin. These links carry the shift at 5 ns, where hold is
their only limit. Stitching that orders each chain by clock arrival as well as
by location could shorten many of them.

The bank's port registers take 857 buffers, 3,428 for the four banks. The
constraints set a minimum input delay of 0 from the mean clock arrival at the
bank's registers, so an input is assumed to change at the mean arrival, with
no clock-to-output or wire delay at the top. In the sample, the register's
clock arrives 20 ps after the mean, and the path from the pin then needs
about 44 ps with the margin, which four buffers and the port buffer give. A real driver at
the top is a register with a clock-to-output of about 25 ps or more, plus its
wire, so a minimum input delay that counted it would need few of these
buffers, with flat timing to confirm the sum across the boundary.

Almost every buffer ends with 20 to 50 ps of hold slack, well above the
repair's 10 ps margin. More than half were inserted at the clock tree stage,
before routing added its wire delay, which suggests that a part of each
chain is no longer needed. A buffer of the chains adds about 10 ps at FF.

The kit's hold buffers ``HB1xp67`` and ``HB2xp67`` make up 3,075 of the
bank's hold buffers and 1,881 of the top's, although the dont-use pattern
``*xp*_ASAP7*`` matches them. The flow's repair steps placed them all the
same.

Final layouts
-------------

The same count on the layouts rebuilt after the flow began repairing the
scan enable's pins in shift mode (commit 4d28d5c for the bank, merge b4a0106
for the slice's RTL, views in commit 33235d4):

==============  ======  =====  ======  =====
cause           bank    share  top     share
==============  ======  =====  ======  =====
port registers  862     14.5%  139     2.3%
scan links      3,481   58.5%  4,484   75.6%
SRAM pins       275     4.6%   963     16.2%
bank pins       0       0.0%   3       0.1%
other           1,333   22.4%  339     5.7%
total           5,951          5,928
==============  ======  =====  ======  =====

=======================  =====  =====
master                   bank   top
=======================  =====  =====
``BUFx2_ASAP7_75t_L``    1,810  2,760
``HB1xp67_ASAP7_75t_L``  1,581  1,388
``HB2xp67_ASAP7_75t_L``  1,489  618
``BUFx4_ASAP7_75t_L``    1,067  1,161
``BUFx3_ASAP7_75t_L``    4      1
=======================  =====  =====

The slice now carries 4 x 5,951 + 5,928 = 29,732 hold buffers. The bank's
extra 58 sit mostly on the scan enable's nets. The top's count fell by 1,100
with its new netlist (133 more registers of the duplicate-result fix) and
placement, 676 of them on scan links and 261 behind ports. The slack table keeps its shape: no
buffer below 10 ps, most between 20 and 50 ps.

Not checked
-----------

Whether removing a buffer from a chain with slack to spare keeps hold at
every corner and mode was not tried. The sample paths and the slack table
are from shift mode, since func leaves the observe flops unclocked, and hold
does not depend on the period. The outline and the flow were not changed.
