Run 7: first whole sign-off of both levels
==========================================

The whole flow ran through make for both levels at commit 21529b9 with eight
threads: the top from synthesis to its merged GDS in 1 minute 39 seconds, on
the lane's final views of run 4. The lane's whole sign-off run, with the
final bench, ended SIGNOFF PASS (27 checks, 20 minutes) and renewed its row
in ``runs/signoff.csv``. The top's whole run then took 48 minutes at four
jobs and failed two checks of 29.

.. list-table::
   :header-rows: 1

   * - check
     - lane
     - top
   * - slack, func SS setup / FF hold (ps)
     - +135.3 / +6.2
     - +30.2 / +3.2
   * - clocks (latency, skew, port skew)
     - pass
     - pass: 378 ps, 28 ps, 13 ps
   * - routing, DRC, LVS, equivalence
     - pass, 0 router markers
     - pass, 0 router markers
   * - electrical
     - pass
     - fail: ``dma_pld_tready`` meets logic with no buffer
   * - ir
     - pass: 0.373% (VDD)
     - fail: 12.1% (VDD), 11.9% (VSS)
   * - bench, gatesim, coverage, mutants
     - pass
     - pass: mutants 28 of 30 and 20 of 20
   * - levels, goals
     - not applicable
     - pass
   * - power
     - 84.0 mW
     - 434 mW, 407 mW of it in lanes and macros

Port buffer
-----------

The clock tree stage puts a buffer at every port that placement left on
logic. Placement had already buffered ``dma_pld_tready``, so the stage skipped
it, and setup repair then removed that buffer from a critical path. The stage
now marks every cell on a port's net as not to be touched once the port
buffers are in (commit 14000ec).

Drop in the lanes
-----------------

The worst drop sat exactly at the middle of each lane. The analysis' current
file shows why: of the 124 mA that entered lane 3 through 280 vias from the
top's M7, 71 mA went through the seven vias of the lane's centre column. The
grid analysis draws a hardened block's current at the middle of each of its
supply pin shapes, and the lane had one shape per M6 strap. Cut into pieces
of 10.8 um in the lane's database (140 shapes for VDD), the same analysis on
the same routed top read 1.32%. The metal is unchanged (commit 853696e).

The floorplan estimate had read 1.42% at the top because the wire estimate's
layer resistance made M7 to M9 about 30 times too good, and it took the
architecture's 205 mW where sign-off finds 434 mW. The lanes count with their
own run's power (84 mW each), and 77 mW of that is the register files: their
Liberty power of 5.4 mW each comes on top of the 3 mW that the limits add.
The estimate now takes the kit's resistances and the measured power. It then
reads 4.1% at the top, against 1.3% from sign-off's analysis of the routed
layout, so it stays a warning and sign-off judges.

Not run here: flat timing (run 8), the project's final-netlist checks (run
8).
