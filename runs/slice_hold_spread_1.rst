Slice hold spread 1
===================

Hold slack of the routed slice end by end at FF in func, once with the
router's extraction (``6_final.spef``) and once with sign-off's
(``parasitics/FF.spef`` of slice sign-off 3), on the layout of hold recovery
1, run 11, in the working checkout at commit e5db735 with the rule of
``scripts/review.mk`` that this record comes with:

.. code-block:: text

   make hold-spread-slice

The ends are the registers' data inputs and the inputs of the five SRAMs
and of the four banks (the banks by their fast views). Summary
(``build/review/spread/slice/summary.rpt``):

.. code-block:: text

   5033 of 15272 ends under 20 ps in either extraction
   sign-off less flow: -4.10 to +4.15 ps, mean -0.51, 0.1% below -3.11
   most worse at sign-off: u_miss_handler.u_pending_table.u_sram.g_256x128.u_macro/wd_in[23], 15.80 ps in the flow, 11.70 ps at sign-off
   worst end: flow 5.09 ps, sign-off 3.92 ps

By kind of end, of those under 20 ps (sign-off less flow; counted from the
two lists with a few lines of Python, not by a make target):

.. code-block:: text

   register inputs   4,865 ends   -2.96 to +4.15 ps, mean -0.48
   SRAM inputs         164 ends   -4.10 to -0.05 ps, mean -1.56
   bank inputs           4 ends   -1.60 to -0.21 ps, mean -0.79

Sign-off's extraction reads the slice's hold ends at most 4.10 ps worse than
the router's, inside the repair margin of 5 ps, as the bank's did (4.86 ps,
hold recovery 1, run 9). The SRAM inputs lie worse at sign-off throughout,
since their wires are the longest that the repair pads. Not measured: the
other modes and corners, and the slice of any other run.
