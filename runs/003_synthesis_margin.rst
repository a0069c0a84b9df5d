Run 3: synthesis with a setup margin
====================================

Commit dad5e75, the placement stages and floorplan checks of both levels in
a clean build folder. Two changes since run 2: the lane's fourth context
register file now holds the slot ages for the aging scanner, and synthesis
times every ``core_clk`` path with 100 ps of setup margin.

Synthesis had met its own estimate with 0 to 2 ps to spare on every level,
because it spends any slack it finds on area, so placement started from
zero and every wire was a miss. A revision of the walker that cut its
payload sum into four stages was tried in scratch first: without a margin
it placed worse (-112 ps) than the old walker (-30 ps), with a margin of
150 ps both placed within about 30 ps of each other, and the revision cost
3,200 cells. The margin was kept and the revision dropped.

.. list-table::
   :header-rows: 1

   * - level
     - cells (synthesis)
     - WNS after stitch, run 2 (ps)
     - WNS after stitch, run 3 (ps)
     - utilization at start of placement
   * - rsc_lane
     - 11,297
     - +3.7
     - +40.8
     - 54.0%
   * - mirid_rsc
     - 44,263
     - -45.1
     - -16.7
     - 76.5% (lanes and macros included)

The margin cost the top 148 cells (0.3%). The lane is 624 cells smaller
than in run 2 because of the new aging scanner. Both floorplan checks pass.
The top's worst paths after the stitch::

  u_walker.final_header_half[1][15]$_DFFE_PP_/D             929.96  946.74  -16.78 (VIOLATED)
  u_builder.u_payload.u_skid_fifo.head[183]$_DFF_P_/D       939.45  955.92  -16.47 (VIOLATED)
  u_builder.u_payload.u_skid_fifo.head[188]$_DFF_P_/D       939.86  955.75  -15.89 (VIOLATED)

Not run: clock tree, routing, hold, and sign-off timing with extracted
parasitics.
