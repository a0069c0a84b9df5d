Revision 2
==========

Revision 3 has a new layout of the top, so the current build makes no ECO.
The patch and the scripts below stay in the tree as they ran: ``make
signoff`` at commit 2acafe3 (tag v1.4) builds release 1.3, runs this ECO on
it and signs off both revisions. The patch applies only to that commit's
sources.

Revision 2 of the top changes two constants and nothing else. The ``ID``
register reads 0x52534302, so its low byte gives the revision, and the TAP's
``IDCODE`` reads 0x1A3C5001, with version 1 in bits 31 to 28. The lane does
not change. We make it in metal alone, on the routed top of release 1.3, the
way a metal respin of a chip would be made.

The sources of release 1.3 stay as they are, so the same build still makes
the base. ``rev2.patch`` holds the change to the RTL and to the expected
values of the top's testbench and BIST bench. Make applies it to a copy of
``rtl/``, ``tb/``, ``models/`` and ``tests/bist/`` under ``build/rev2/src``
and synthesizes that copy as the same level under ``build/rev2``.

ECO flow
--------

At that commit ``make rev2-eco`` runs these steps, which the build redoes
when the content of any input changes.

#. ``flow/eco/cones.py`` simulates the base and the patched netlist on the
   same random values of every register output, input port and macro output,
   matched by name, and compares every endpoint. An endpoint whose values
   differ has a changed fan-in cone. Where its new value is its old one with
   one existing net ORed or ANDed in, one gate does. Otherwise the cone of the
   patched netlist is copied down to nets that the base already has.
#. ``flow/eco/spare_lib.py`` writes Liberty files with the spare masters
   alone, and synthesis maps the new logic onto them.
#. ``flow/eco/plan.py`` writes the plan as Tcl, with the names that the
   layout database uses.
#. ``flow/mirid_rsc/eco.tcl`` reads the base's final database, finds each
   joined net on the pin of its synthesized driver, and walks back from each
   changed endpoint through the buffers that the flow inserted, so that hold
   and output buffers stay on the path. It takes the free spares nearest to
   the pins they join, rewires them, destroys the wires of every net whose
   pins changed, and routes those nets again. It then writes the database,
   parasitics, DEF, netlist and stream as the final stage does.
#. ``flow/eco/route_diff.py`` compares the two DEF files and fails if a cell
   or supply wire differs.

The base's spare groups hold NAND2, NOR2, two inverters, AOI21, OAI21, AO22,
a buffer, a flip-flop and tie cells each, with inputs tied low.

Result
------

Three of the 40,140 endpoints changed, and the change takes seven spare
cells. The two read data bits each take one gate on nets that the base
already has. The decode net is low on a read of ``ID`` and high on every
other read that sets bit 0. The TAP's bit needs a new cone.

========================================  ===========================  ==========================
Endpoint                                  Change                       Spares
========================================  ===========================  ==========================
``ahb_hrdata[0]``                         old value AND a decode net   NAND2, INV (``u_ctrl_fab``)
``ahb_hrdata[1]``                         old value OR the ID select   NOR2, INV (``u_ctrl_fab``)
``u_tap.dr_shift[28]`` D                  new cone                     INV, AOI21, INV (``u_tap``)
========================================  ===========================  ==========================

Twenty of the base's 74,699 signal nets are routed again: the eighteen
whose pins changed, seven of them new, and two neighbours that the router
moved. Their wires and vias lie on M1 to M7. Metal 8, metal 9 and the vias
between metal 7 and metal 9 do not change. The run records in ``runs/``
give the figures of each release run.

Sign-off
--------

``signoff/mirid_rsc_rev2.toml`` signs off the revised top with the top's
locked limits. Its ``[frozen]`` table starts from the base's final DEF and
keeps the ports, pins, pin order, outline, clock tree, placement and base
layers. Equivalence is proved against the patched RTL's netlist.
There ``make signoff`` builds and signs off the lane, the base and revision
2, and ``make handoff`` writes revision 2's views under
``build/handoff/rev2``.
