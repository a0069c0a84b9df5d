Run 5: whole sign-off of the lane
=================================

Commit 4e22cce, ``signoff run signoff/rsc_lane.toml -j 4`` on the layout of
run 4, 26 minutes. It ran in a separate checkout with no locked limits
beside it, so ``lock`` read N/A there; CI runs the lock check on every
landing.

The verdict was SIGNOFF FAIL, for two items: the mutation check, which is on
the pending list, and ``record``, because ``runs/signoff.csv`` had no row for
the lane yet. Every other check passed::

  PASS  design, bench (13), gatesim (20), coverage, size, structure, equiv,
        rtl, crossings, placement, macros, grid, routing, power, ir, drc,
        lvs, corners, parasitics, slack (54), clocks, electrical, sdc,
        constrained, exceptions
  OPEN  mutants      25 of 30 caught (26 needed); control mutants 95%
  FAIL  record       runs/signoff.csv has no row for rsc_lane

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack (SS), hold slack (FF)
     - +135.3 ps, +6.2 ps
     - 0
   * - static IR drop, VDD and VSS
     - 0.373% (2.61 mV), 0.288% (2.02 mV)
     - 0.4%
   * - power on the lane bench's workload, at TT
     - 84.0 mW, 77.3 mW of it in the register files
     -
   * - line and branch coverage
     - 99.3% and 99.3%
     - 90%
   * - gate-level runs (synthesized and final netlists, three random starts
       and all ones)
     - 20 of 20
     -
   * - DRC markers beyond a stock block's
     - 0
     - 0
   * - logic cells (synthesis)
     - 11,282
     - 75,000
   * - utilization, routed
     - 58.7%
     -

The lane's power comes from its own bench's workload, a record every two
cycles with every record merged, which is about six times the load that the
top's workload gives one lane. The top's analysis takes each lane's power
from this run, so its IR drop is counted with that margin.

The two lines and the branch left uncovered are in the BIST engine (the stop
of a run in progress). The five surviving mutants are in the aging scanner's
slot search (three), its age window (one) and the BIST comparator (one).
The same run repeated with ``--record`` (28 minutes) ended SIGNOFF OPEN, with
every check passing but the listed mutation score, and wrote the lane's
figures into ``runs/signoff.csv``, which the sign-off command generates.
