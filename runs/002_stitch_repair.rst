Run 2: scan stitch without timing repair
========================================

Commit 9fc63ed, the placement stages of both levels again after three
changes: the stitch repairs only slew and load on the chain nets, the flow
constraints bound the test ports of both levels to half the shift period
(5 ns) instead of the functional period, and the configuration bus to the
east link block has a register stage.

.. list-table::
   :header-rows: 1

   * - level
     - WNS before stitch (ps)
     - WNS after stitch (ps)
     - TNS after stitch (ps)
   * - rsc_lane (run 1)
     - +67.9
     - -273.9
     - -1258
   * - rsc_lane (run 2)
     - +13.5
     - +3.7
     - 0
   * - mirid_rsc (run 1)
     - -16.0
     - -45.7
     - not recorded
   * - mirid_rsc (run 2)
     - -24.9
     - -45.1
     - -258

Both levels are within the placed target of -50 ps. The top's worst paths
are still the walker's payload sum::

  u_walker.u_payload.quarter[3][17]$_DFF_P_/D       918.59  963.73  -45.15 (VIOLATED)
  u_walker.u_payload.payload_total[28]$_DFFE_PP_/D  928.37  969.39  -41.02 (VIOLATED)
  u_walker.final_header_half[0][18]$_DFFE_PP_/D     927.66  954.10  -26.44 (VIOLATED)

These need one more pipeline cut in the payload sum before the clock tree,
where the tree's skew and wires will cost more. The stitch still costs the
top about 20 ps, from the scan inputs that load late QN outputs. Not run:
clock tree, routing, hold, and sign-off timing with extracted parasitics.
