Run 1: trial netlist of both levels
===================================

Commit 2d82e74, ``make rsc_lane-place mirid_rsc-place`` and the floorplan
checks of both levels, four threads, in a clean build folder. This is the
first synthesis of the full design and the first placement of both levels.

First synthesis and queue depth
-------------------------------

``make sizing`` synthesized the lane at each metadata queue depth (commit
9fc63ed, same RTL).

.. list-table::
   :header-rows: 1

   * - META_DEPTH
     - lane cells
     - registers
     - area (um2)
   * - 2
     - 10,472
     - 3,180
     - 4,080
   * - 3
     - 11,419
     - 3,662
     - 4,283
   * - 4
     - 11,921
     - 4,143
     - 4,430

A queue entry costs about 480 registers and 500 to 950 cells, not the 2,300
of the first estimate, so even depth 4 gives a lane of about 12,000 cells
against the estimate of 25,000. Depth 4 comes nearest and is kept (it is the
package default). The sustained rate does not depend on the depth.

The top's own logic synthesized to 44,115 cells and 17,460 registers
against an estimate of 16,000 cells. The builder (about 14,000 cells, 7,000
flops in its frame, verdict and skid queues), the walker (about 10,000) and
the two link blocks (about 4,600 each, mostly the 480-bit send registers and
eight 160-bit verdict entries) make up most of it. The sign-off size bar is
1.5 times the limits file's 32,000, so 48,000 logic cells.

Placement
---------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization at start of placement
     - WNS before stitch (ps)
     - WNS after stitch (ps)
   * - rsc_lane
     - 214.65 x 42.12
     - 54.2%
     - +67.9
     - -273.9
   * - mirid_rsc
     - 781.92 x 97.74
     - 76.5% (lanes and macros included)
     - -16.0
     - -45.7

Both floorplan checks passed (lane 5 of 5, top 6 of 6): utilization, halos,
pin sides, lane orientation, routing layers and scan chains (lane 4 chains
of 1,035 or 1,036 flops; top 7 chains of about 2,430 on ``core_clk`` and one
of 377 on ``fab_clk``).

The lane lost 340 ps in the scan stitch. The worst path after it runs from
a context register file through a 16-bit ripple subtract of the aging check
into ``u_merger.d_aged_out``. Its full adders were SLVT in the synthesized
netlist and RVT after the stitch, whose timing repair changed the Vt of
1,566 cells although every net but the chain nets was held. Run 2 takes that
repair out.

The top's worst paths are in the walker's payload sum
(``u_walker.u_payload.quarter``), 16 ps short before the stitch.
