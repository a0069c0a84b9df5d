Run 4: the lane routed
======================

Commit 4e22cce, ``make rsc_lane-views`` from a clean build folder (four
threads, 1 minute 4 seconds from synthesis to views), then the sign-off
command on the routed lane with ``--only
slack,electrical,placement,routing,clocks,macros,grid`` (6 minutes 25
seconds). It was the first run of the clock tree, routing, final and view
stages.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - router markers
     - notes
   * - placement, stitched
     - +40.8
     - not timed
     -
     - run 3
   * - clock tree and repair
     - +20.9
     - -27.0 before repair
     -
     - 1,864 hold buffers; insertion 209.5 to 226.7 ps, skew 17.3 ps
   * - global route and repair
     - -49.2 before repair
     - -23.3 before repair
     -
     - 805 more hold buffers
   * - detailed route, extracted
     - +126.3
     - +8.5
     - 0
     -
   * - sign-off
     - +135.3
     - +6.2 (FF)
     - 0
     - every mode and corner

All seven sign-off checks that were run passed: placement (4 items), grid
(7), macros (7), routing (6), slack (54, every mode at SS, TT and FF),
electrical (19) and clocks (15). Sign-off's figures: utilization 58.7%,
16,692 placed cells, 182,712 um of signal wire, clock latency 211 ps at SS,
clock skew 27 ps, port skew 8.7 ps, clock slew 44.9 ps at TT. Paths that
touch the register files are estimates, because their views are typical
only.

The first attempt, on the floorplan of run 3, shorted two M6 pins inside a
supply strap's band and left 10 nm gaps between back-to-back register
files. The pins now stay out of the strap bands and the files stand a site
apart.

Hold repair took 2,669 buffers, 16% of the lane's cells, nearly all at the
port registers, because the lane's inputs have a minimum external delay of 0
at the mean clock arrival. Every lane input comes from a register of the
top's link block, so the next pass gives the inputs a minimum delay that a
register's clock-to-output covers and checks the top side in flat timing.

Not run here: the bench on the netlist, equivalence, crossings, power, IR,
DRC and LVS, which the whole sign-off run covers.
