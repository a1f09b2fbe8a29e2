ECO 1: name-resolution ports in the DNS filter
==============================================

The DNS filter of release 1.1 rejects a tracked result whose source or
destination port is 53. ECO 1 adds multicast DNS (5353) and LLMNR (5355), as
the interface specification states in its sections Release status and
Allocation filters. Status ``8'h11``, the enable in ``FILTER_CTRL`` bit 0,
the order of the filters and everything else stay as they are. The change
is made on the routed slice of release 1.1, so that chip integration keeps
its placement, pins and clock tree. The bank does not change.

Files
-----

================  ===========================================================
file              contents
================  ===========================================================
``eco1.patch``    RTL change (``rtl/frc_miss_filters.sv``), reference model,
                  the bench's ``name_resolution`` test and its run list; for
                  ``patch -p1`` on a copy of ``rtl/``, ``tb/`` and
                  ``designs/``
``start.sha256``  checksums of the routed release 1.1 layouts that the ECO
                  starts from, as release run 3 built them
================  ===========================================================

``rtl/``, ``tb/`` and ``designs/`` keep the sources of release 1.1 and the
repairs made since. ``make eco1-src`` writes the patched copy to
``build/eco1/src`` and its design description to
``build/eco1/frc_slice.json``, from which both grades' slices are laid out
and signed off (``signoff/frc_slice.toml`` and ``frc_slice_1200.toml``).
The stage on the routed slice below and the ECO's own sign-off
configuration ``signoff/frc_slice_eco1.toml`` are outside the build and CI.
They run at commit 48b07ab (release 1.3), from which ``make`` rebuilds the
start.

Stage
-----

``make eco1-slice`` runs these steps on the routed slice.

#. The patched RTL is synthesized by the slice's own synthesis rule into
   ``build/eco1/synth/frc_slice.v``, which is the ECO's synthesized netlist.
#. The fan-in cone of each register whose next state changed
   (``u_miss_handler.u_filters.dns_d1``) is read from that netlist, back to
   register outputs, macro pins and ports, and written as a list of cells and
   connections (``build/eco1/cone/cone.txt``).
#. The start's checksums are compared with ``start.sha256``.
#. On the routed database, the cone's cells are created beside the old cone
   and connected. Each boundary signal is taken from the copy of the register
   output, behind plain buffers only, whose driver lies nearest the old cone.
   The register's data pin moves to the new cone, and the old cone's gates
   that drive nothing are removed. Fill within 4 um of the old cone is taken
   out, every start cell is locked while the new cells are legalized, the
   cells are set back to their start state, and fill is put back in the gaps.
   Only the nets whose pins changed lose their wires, and incremental global
   routing and detailed routing wire them again.
#. The flow's final report writes the database, DEF, netlist and parasitics,
   and its GDS step merges the bank's GDS.
#. Setup and hold through the changed nets are timed in every mode at the
   three corners, on the start and on the ECO. The stage fails if the ECO made
   a setup miss or a hold slack under the routed repair's margin of 5 ps that
   the start did not have. Repair runs only for such a miss.

The cone's size is known before the layout is touched, and the sign-off
configuration bounds the frozen check's figures by it.
