Run 8: both levels signed off
=============================

Commit bb53576, built through make with eight threads from a build whose
lane and top were redone after the fixes of run 7 (the port buffers kept
through repair, the lane's supply pins in pieces). The lane's netlist came
out identical to run 7's. Then, one at a time, the lane's whole sign-off run
(19 minutes) and the top's (57 minutes at four jobs, beside a CI run
on a clean clone), and the project's own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup WNS, func SS (ps)
     - +135.3
     - +37.4
   * - hold WNS, FF (ps)
     - +6.2
     - +7.4
   * - shift setup, SS (ns)
     - passes
     - +2.42
   * - clock latency, skew, port skew (ps)
     - 211, 27, 9
     - 378, 30, 11
   * - static IR drop, VDD and VSS
     - 0.373%, 0.29%
     - 1.51%, 1.33%
   * - power (mW)
     - 84.0
     - 434 with the lanes
   * - router markers, DRC
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20

With the lanes' current spread over their pin pieces, the top's drop fell
from 12.1% to 1.51%, and the worst point is now in the top's own grid. With
the lane's own 0.373%, the drop from bump to lane cell is 1.88% of the 2.4%
that 3% at 1.25 times peak allows. Sign-off analyzes 434 mW at the top,
which is the sum of the levels: the top's own 50 mW, the 48 mW that the
limits add to its staging macros and four lanes at their own run's 84 mW.

Flat timing and the clock across the hierarchy
----------------------------------------------

``make flat-timing`` read both levels' netlists and parasitics from the two
sign-off runs (40 seconds for six sessions).

=====  ======  =========  ========
mode   corner  setup ps   hold ps
=====  ======  =========  ========
func   SS      +43.1      +31.0
func   FF      +232.6     +6.2
shift  SS      +2,414.9   +31.0
shift  FF      +2,683.3   +6.2
mbist  SS      +43.1      +31.0
mbist  FF      +232.6     +6.2
=====  ======  =========  ========

The worst hold is inside the lanes and equals the lane's own sign-off
figure. Over all 33,751 flops of both levels, ``core_clk`` arrives at 323 to
421 ps at SS (skew 47 ps). The lanes' port registers are clocked 12.5 ps
before the top's on average (worst pair 31.6 ps), and the paths across the
lanes' pin edge meet with more than the worst path's slack.

Own checks on the final netlists
--------------------------------

``make final-checks`` passed in 3 minutes: the four-state reset check of
both levels (3,999 and 3,404 cycles without an unknown control output, and
the top with ``tck`` stopped), the scan flush of the lane's 4 chains of
1,046 flops and the top's 24 chains of 377 to 2,430 flops, memory BIST of
all 44 macros through the TAP with a clean run and one run per macro with a
stuck read bit (45 runs), SLVT at 2.9% (lane) and 3.4% (top), and the lane
at 54.0% at the start of placement. CI on a clean clone at commit 9a6ca4e
ran every step in 26 minutes.

Open points
-----------

- The top's own logic is 44,251 cells against an estimate of 16,000, under
  the size bar of 48,000. The builder's queues and the link registers are
  most of it.
- Hold repair is heavy: about 2,700 buffers in each lane and about 11,500 at
  the top, most at the macros' inputs and behind the lanes' clock latency.
- Each lane counts at the top with the power of its own bench, about six
  times the per-lane load of the top's workload, and 77 mW of its 84 mW is
  register-file power that does not depend on activity. The IR figures are
  therefore conservative, and they rest on the SRAMs' typical-only views.
- The floorplan IR estimate reads the top about three times worse than
  sign-off's analysis of the routed top, for a reason not found yet.
- The BIST fail branch is excluded from RTL coverage, since the memory
  models never mismatch, and is exercised only by the gate-level BIST check.
- Two mutants survive in each bench: the BIST engine's read enable and a
  slot-valid condition of the aging search (top), and the tick-wrap compare
  and a BIST comparator bit (lane).
- The tree's skew report counts one level's registers; the flat figures
  above have no limit of their own in the specification.

Sign-off report excerpts
------------------------

::

    lane: PASS  electrical   19 of 19 items passed, 429 s
    lane: PASS  slack        54 of 54 items passed, 429 s
    lane: PASS  power        3 of 3 items passed, 600 s
    lane: PASS  ir           2 of 2 items passed, 988 s
    lane: PASS  clocks       15 of 15 items passed, 1061 s
    lane: SIGNOFF PASS rsc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    top:  PASS  power        5 of 5 items passed, 758 s
    top:  PASS  electrical   19 of 19 items passed, 784 s
    top:  PASS  slack        72 of 72 items passed, 787 s
    top:  PASS  ir           2 of 2 items passed, 1555 s
    top:  PASS  routing      6 of 6 items passed, 1578 s
    top:  PASS  clocks       33 of 33 items passed, 2197 s
    top:  PASS  drc          3 of 3 items passed, 3415 s
    top:  PASS  levels       1 of 1 items passed, 0 s
    top:  SIGNOFF PASS mirid_rsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat: FLAT PASS 6 sessions, every slack positive
