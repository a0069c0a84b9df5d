Run 6: the top routed
=====================

Commit 4e22cce with the top's clock tree, routing and final stages of
commit e80a111 (before that commit's floorplan and constraint changes), in
a scratch build with six threads, about 55 minutes in all. The lane's final
views and GDS came from the same build. Afterwards the sign-off command ran
``--only slack,electrical,clocks`` on the result.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - router markers
     - cells with taps and macros
   * - placement, ideal clocks
     - -52.5
     -
     -
     -
     - 70,421
   * - clock tree, after repair
     - +47.2
     - +5.5
     -
     -
     - 78,745
   * - global route, after repair
     - +54.5
     - +8.6
     - 0
     -
     -
   * - detailed route, extracted
     - +63.7
     - +7.6
     -
     - 1
     - 90,223

Sign-off on it: electrical passed (19 items) and clocks passed (33 items:
latency 380 ps, skew 22 ps, port skew 18 ps, clock slew 36 ps). Slack failed
68 of 72 items: in func and mbist at SS and TT, eight ``scan_out`` ports
driven by lanes 2 and 3 missed the one-period bound that those modes put on
them, by up to 626 ps. The flow bounds them to 5 ns, so repair never saw
them, and they end about 600 um from the lanes. Since commit e80a111 func
and mbist use the same half-shift-period bound, because nothing outside
reads ``scan_out`` in those modes.

The one router marker sat between slice 2 bank 1 and slice 3 bank 0, whose
macros stood 20 nm apart, close enough for their M4 pin shapes to break the
spacing rule. Bank 1 of each pair now stands one site short of its pair's
end; the top then placed at -21.1 ps after stitching, not rerouted yet.

The register tree sits at 415 to 436 ps, because it waits for the lanes'
pins (176 to 192 ps) plus their own insertion delay (about 220 ps). The 5%
derates on that latency cost about 40 ps of hold at every input with a zero
minimum delay, and hold repair added 6,510 buffers at the tree and 5,032 at
routing. The crossing over the core-side staging macros had room: 557 and
688 of 1,216 M6 tracks on the west and east sides.

Not run: equivalence of the routed netlist, the routing, IR and DRC checks
of sign-off, and flat timing across the lanes.
