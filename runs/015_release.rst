Run 18: release 1.4, revision 2 by a metal-only ECO
===================================================

Run 18 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of commit c01332a and an empty build folder, with the sign-off command
at version 1.6d. While revision 2's sign-off ran, the clone was
fast-forwarded to commit 2acafe3, which changes only ``runs/signoff.csv``
(below), so that its ``record`` check read that row. The lane's and the base
top's sign-off had passed at c01332a, and the summary names that commit,
while the hand-off MANIFESTs name 2acafe3 without local changes. One run builds the lane, the base top (release 1.3's layout,
revision 1) and revision 2, signs off all three, and runs every own check on
both revisions. The base's final top DEF is release 1.3's
(sha256 ``dea2a23f61383970``, as in run 17), so the ECO starts from release
1.3's routed database. The ECO's figures below were also seen on the
development build, whose revision 2 DEF equals the release's.

Result
------

All three passed with the release bars, and every own step passed:

.. code-block:: text

   SIGNOFF PASS rsc_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS mirid_rsc: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS mirid_rsc_rev2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The run's summary (``build/signoff/summary.txt``), 0 of 19 steps failed in
204 minutes:

.. code-block:: text

   PASS lint                            3 s
   PASS rsc_lane-eq-synth               8 s
   PASS views                         323 s
   PASS rev2-views                    183 s
   PASS ir-sources                     11 s
   PASS rsc_lane-signoff              980 s
   PASS mirid_rsc-signoff            3825 s
   PASS mirid_rsc_rev2-signoff       3531 s
   PASS handoff                       321 s
   PASS views-readback                865 s
   PASS rsc_lane-floorplan-check       11 s
   PASS mirid_rsc-floorplan-check      41 s
   PASS rtl-checks                      2 s
   PASS final-checks                  582 s
   PASS rev2-checks                   622 s
   PASS hold-buffers                   30 s
   PASS flat-timing                   235 s
   PASS lane-power                    494 s
   PASS flat-ir                       221 s

Revision 2's power row in ``runs/signoff.csv`` was first recorded on the
development build at 96.5 mW. That build's lane stream had been written
again after the lane's own sign-off, so no lane run had judged it, sign-off
left the four lanes out of the top's power, and ``levels`` failed there. A
``--only power --record`` run, after the lane's sign-off was repeated on that
build, gave 431.5 mW, the base's figure, which run 18 matched.

The change
----------

Revision 2 changes the ``ID`` register from 0x52534301 to 0x52534302 and the
TAP's ``IDCODE`` from 0x0A3C5001 to 0x1A3C5001 (``eco/rev2.patch``, also the
benches' expected values). The frozen sources still build the base.

``flow/eco/cones.py`` simulated the base and the patched synthesized
netlists on 16,384 random patterns of every register output, input port and
macro output, matched by name, and compared all 40,140 endpoints. Three
differed:

=====================================  =====================================  =========================================  ==========================================
endpoint                               new logic                              spares (group)                             distance to the pins joined (Manhattan)
=====================================  =====================================  =========================================  ==========================================
``ahb_hrdata[0]`` (output)             old value AND an existing decode net   NAND2x1 ``nand2_1``, INVx1 ``inv_1``       6.4, 6.2 um
                                                                              (``spare_ctrl_fab_1``)
``ahb_hrdata[1]`` (output)             old value OR the existing ID select    NOR2x1 ``nor2_1``, INVx1 ``inv_0``         12.7, 12.0 um
                                                                              (``spare_ctrl_fab_0``)
``u_tap.dr_shift[28]`` D               the patched netlist's cone, INV and    INVx1 ``inv_1``, AOI21x1 ``aoi21``,        2.5, 2.2, 3.1 um
                                       AO21 over four base nets               INVx1 ``inv_0`` (``spare_tap_1``)
=====================================  =====================================  =========================================  ==========================================

Synthesis mapped the new logic onto the spare masters alone (Liberty files
that hold only them), which gave the seven cells above. The ECO stage found
each base net on the pin of its synthesized driver, and walked from each
changed endpoint back to its synthesized driver through the buffers that the
flow had inserted, so they stay on the path: three repair buffers ahead of
each output port, none ahead of the TAP register. The pin moved is the
first of those buffers' inputs, or the register's D pin.

Sign-off's ``equiv`` proved revision 2's final netlist equal to the patched
RTL's synthesized netlist, and its ``gatesim`` ran the top's bench with the
new expected values on the final netlist.

Wires
-----

Eighteen nets had their pins changed: seven new ones, the seven base nets
that the new logic reads (two of them the old drivers of the output ports),
the TAP register's old D net and the three spare groups' tie nets. Their
wires were destroyed, the global routes patched incrementally, and the
detailed route ran on the whole database in 5 s, ending with no violation.
It also moved two neighbouring nets (``_05448_``, ``_06670_``). Sign-off's
``frozen`` check counts 20 nets rerouted, 0.027% of the base's 74,699
signal nets, and no cell added, removed, moved or resized.

=================  ============================================================
layer              changed wire pieces (``flow/eco/route_diff.py``)
=================  ============================================================
M1 to M7           118, 366, 180, 58, 48, 10 and 1
V1 to V6           118, 164, 44, 23, 14 and 2 vias
M8, M9, V7, V8     none: sign-off's ``frozen`` keeps them (``layer/M8`` and so on)
=================  ============================================================

The ``[frozen]`` table of ``signoff/mirid_rsc_rev2.toml`` keeps the ports,
pins, pin order, outline, clock tree, placement and base layers (cells and
fill in place), and all eleven of its items passed. An ECO route restricted
to M2 to M5, tried to keep M6 and M7 too, stopped with DRT-0073: 445 of the
top's port pins on M6 and M7 had no access point.

Slack before and after
----------------------

From the ECO stage, on the flow's extracted wires (setup the worst of both
corners, hold the worst of both), and from sign-off:

=====================================  ================  ================
endpoint                               before            after
=====================================  ================  ================
``ahb_hrdata[0]`` setup / hold         +416.9 / +133.0   +353.3 / +151.7
``ahb_hrdata[1]`` setup / hold         +432.6 / +110.5   +384.7 / +124.1
``u_tap.dr_shift[28]`` setup / hold    +9623.9 / +22.1   +9472.8 / +42.2
top, worst, flow                       +41.7 / +6.05     +41.7 / +6.05
top, sign-off, SS setup / FF hold      +39.6 / +6.013    +39.6 / +6.015
flat, func SS setup / FF hold          +43.1 / +6.04     +43.1 / +6.04
=====================================  ================  ================

The two read data bits leave the block 48 to 64 ps later through the added
gates, with over 350 ps left. No new path is near the worst.

Checks of revision 2
--------------------

``make rev2-checks`` in run 18 passed every part: the four-state reset run
of the revised netlist (no unknown control output in either run), the scan
flush of all 24 top chains with the lanes' 16, the BIST sweep with the
patched bench (45 runs, each injected fault reported by its own engine), the
ID bench on both revisions, and ``route_diff.py`` against the base (no cell
or supply wire changed, 20 nets with other wires). The views of revision 2
were read back as the base's, within -15.0 and +1.7 ps at 25,200 port
slacks. Flat timing and flat IR ran on revision 2 beside the base.

The ID bench (``tests/eco/id_bench.py``) ran revision 2's bench,
``test=registers`` and ``test=tap_bist``, on revision 2's netlist, where it
read ``ID`` 0x52534302 and ``IDCODE`` 0x1A3C5001, and on release 1.3's
netlist, where it failed as it must on exactly those values:

.. code-block:: text

   ID BENCH PASS build/rev2/src/tb on build/rev2/mirid_rsc/final.v: ID 52534302 and IDCODE 1a3c5001 read as the bench expects
     registers: BENCH FAIL, 5 errors, exit 0, 32 s
     tap_bist: BENCH FAIL, 6 errors, exit 0, 29 s
   ID BENCH PASS build/rev2/src/tb on build/mirid_rsc/final.v: fails as expected, on both values and nothing else:
     ID reads 52534301 where the bench expects 52534302 (5 messages);
     IDCODE reads 0a3c5001 where the bench expects 1a3c5001 (6 messages)

Not checked
-----------

- The planted faults (``[[fault]]``) were not run on revision 2: their
  patches name the original sources, and revision 2's configuration lists
  none. They ran on the base, whose RTL differs from revision 2's only in
  the two constants.
- The own hold buffer count, Vt mix, utilization and floorplan checks were
  not repeated for revision 2, whose cells and places sign-off's ``frozen``
  check found equal to the base's.
- The top's placement equivalence (``make mirid_rsc-eq-place``) stays
  inconclusive, as in release 1.3; revision 2 was proved at its final
  netlist by sign-off's ``equiv``.
- DRC covers the windows that sign-off drew in this run only (158 of 790
  for each top), and the ECO's 20 nets lie where the draw fell or not. The
  detailed router reported no violation on them.
- The random patterns of ``cones.py`` only choose the new logic. A wrong
  choice would have failed sign-off's ``equiv``, which is a proof.
