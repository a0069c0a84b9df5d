IR drop at 1.25 times peak power
================================

Mirid-RSC has one supply, 0.70 V at the typical corner, on VDD and VSS. The
top feeds it from the bump array over M9 and M8 down to the M6 supply pins of
its four lanes, and each lane carries it on to its cells and its nine
register files. The limit is 3% static drop on each rail at 1.25 times the
peak power, from the bump to the cell. The floorplan document (IR budget)
splits it between the levels, 2.0% for the top and 0.4% for a lane at peak,
so 2.5% and 0.5% at 1.25 times. Every figure here is from run 10, on its final
layouts, at the typical corner.

Peak workload
-------------

The specification does not name a peak workload in so many words. We take
the case that its throughput and staging sections size the engine for:
minimum tunneled segments (160 bytes, three beats) at line rate from many
flows spread over all four lanes, every segment merged into its flow's open
group, and one staging bank written while the other is read in every cycle.
The ring's banks are interleaved by beat address bit 0 and the write and read
addresses both advance by one, so once a read has waited a cycle for the
write the two alternate banks (interface specification, Staging ring).

The top testbench's workload run (``+test=workload``) makes this case. It
sends 3,000 segments of 4 payload bytes from 64 flows, 16 in each lane, back
to back, so the walker takes one beat every cycle (1,000 beats per 1,000
cycles, 20% over the line rate of 833). Every segment after a flow's first
appends to that flow's group, and the 64 groups close only at the final
flush. Each lane takes one record every 12 cycles, where the lane's own bench
gives it one every 2 cycles.

We ran this workload on the final netlists of both levels and sampled the
eight staging SRAMs' enables just before each rising edge of ``core_clk``,
over the window that the bench measures its rate on (after 40 segments of
warm-up, up to the last beat received).

===========================================  ======  ========
cycles of the window (229.5 to 9,108.5 ns)    8,878
a bank written (``ce_in`` and ``we_in``)      8,878   100%
a bank read (``ce_in`` without ``we_in``)     8,878   100%
one bank written and the other read          8,878   100%
one bank both written and read                0       0%
===========================================  ======  ========

The four SRAMs of a bank agreed in every cycle.

Power at peak
-------------

Power is at the typical corner, from each level's final netlist with its
typical parasitics. Sign-off computes it for each level on that level's own
bench, and the top counts each lane with the lane's own run. The lane's
figures under the top's workload come from ``tests/power/lane_power.py``:
each lane's instance dumped from the gate-level run above, over the same
window, and read into sta with the lane's netlist, parasitics and functional
constraints. The clock is the tree of buffers, inverters and clock gates from
``core_clk``, which is also what sign-off counts as clock power.

Each lane under the top's workload, and the figure that sign-off counts for
every lane (its own run), in mW:

=========  ========  =========  =======  =====  =====  ==============  ============
lane       internal  switching  leakage  total  clock  register files  with limits
=========  ========  =========  =======  =====  =====  ==============  ============
u_lane0    49.78     3.49       1.17     54.44  0.81   52.08           81.44
u_lane1    49.77     3.49       1.17     54.43  0.81   52.08           81.43
u_lane2    49.78     3.51       1.17     54.46  0.81   52.08           81.46
u_lane3    49.77     3.49       1.17     54.43  0.81   52.08           81.43
own run    52.05     3.56       1.17     56.79  1.36   50.31           83.79
=========  ========  =========  =======  =====  =====  ==============  ============

The register files draw 96% of a lane under the top's workload. Their Liberty
power is mostly clock-pin energy, which is paid whether or not a file is
enabled, so the lane's six times lighter load at the top saves only the
logic and clock power: 2.4 mW a lane against 6.5 mW in its own run. A lane at
the top's peak counts 81.4 mW with the limits' power added, 2.8% below the
83.8 mW that sign-off takes.

The SRAM models' Liberty power and the specification's figures for the
memories (``[power] macro_mw`` in the limits) are of the same order, and
sign-off adds the figure on top of Liberty's.

======================  =====  ===================  ===================  =====================
memory                  count  Liberty, each        specification, each  sign-off counts, each
======================  =====  ===================  ===================  =====================
``fakeregfile_128x64``  36     5.79 (own run 5.59)  3.0                  8.59 (own run)
``fakeram_256x128``     8      2.86                 6.0                  8.86
======================  =====  ===================  ===================  =====================

The whole block at peak, by level and kind, in mW. The first row is Liberty
alone, the second puts the specification's figures in place of the
memories' Liberty power, the third is sign-off's way (Liberty and the figure)
with the lanes at the top's peak, and the last is what sign-off analyzed for
the top's IR drop.

==================================================  =========  ==========  ===========  ======  =====
basis                                               top logic  top clock   staging      lanes   total
==================================================  =========  ==========  ===========  ======  =====
Liberty, top's workload                             21.07      4.86        22.90        217.8   266.6
specification's memory figures                      21.07      4.86        48.00        117.4   191.4
Liberty and figures, lanes at the top's workload    21.07      4.86        70.90        325.8   422.6
sign-off, lanes at their own run                    21.07      4.86        70.90        335.1   432.0
==================================================  =========  ==========  ===========  ======  =====

The top's logic, clock and staging figures are sign-off's, from the top's own
run of the same workload on its final netlist. The drop below is at the
432.0 mW that sign-off analyzed, which is 2.2% above the peak measured with
the lanes at the top's workload.

Static drop
-----------

Sign-off solves each rail of each level as a resistive network of the
level's grid, with the kit's sheet and via resistances, the top fed at its
138 bump points a rail and the lane at its M6 pins, and each instance drawing
its power as a current source. The network is linear and its only sources
are those currents, so every drop scales with the power, and 1.25 times the
power gives 1.25 times the drop at every node. We checked this once: the
lane's VDD analysis rerun with every instance at 1.25 times its power read
3.282 mV against 2.625 mV, a ratio of 1.250.

=====  ====  ===========  =============  ==================  ==================
level  rail  at peak, mV  at peak, %     at 1.25 x peak, %   budget at 1.25 x
=====  ====  ===========  =============  ==================  ==================
top    VDD   10.57        1.51           1.89                2.5%
top    VSS   8.96         1.28           1.60                2.5%
lane   VDD   2.63         0.375          0.47                0.5%
lane   VSS   2.02         0.288          0.36                0.5%
sum    VDD                1.89           2.36                3.0%
sum    VSS                1.57           1.96                3.0%
=====  ====  ===========  =============  ==================  ==================

The worst points, from ``build/signoff/LEVEL/ir/NET.voltage.csv``, in each
level's own coordinates (um):

=====  ====  ==============  ====================================================================
level  rail  point           where
=====  ====  ==============  ====================================================================
top    VDD   lane 0's node   0.68943 V. Sign-off joins the lane into one node. The worst top cell
                             is ``clkbuf_leaf_38_core_clk`` at (157.3, 49.1), 0.69002 V, in the
                             channel between lanes 0 and 1, beside a clock gate of ``u_ctrl_core``
top    VSS   (505.4, 91.0)   8.96 mV, ``u_staging`` cells of the read register of slice 3, at the
                             north end of the channel of staging pair 3, between its two SRAMs
lane   VDD   (93.3, 32.9)    ``clkbuf_leaf_28_core_clk``, in the channel between context files 0
                             and 1 (positions 7 and 8), at the north end of the row of files
lane   VSS   (10.5, 32.7)    ``clkbuf_leaf_15_core_clk``, in the channel between context file 3
                             and key file 0 (positions 1 and 2), at the north end of the files
=====  ====  ==============  ====================================================================

In the lane, both rails are worst at clock leaf buffers in a channel between
two files, at the north end of the row of files. At the top, lane 0 is the
worst node on VDD, with lane 2 next (0.68970 V), and the channel of staging
pair 3, next to the east link block, is worst on VSS.

Sign-off and the floorplan estimate
-----------------------------------

The two analyses of the top disagree by about three times, and both are
given here. Sign-off joins each lane into one node, tied to each of its pin
shapes through 1 mOhm, so a lane conducts like an ideal wire and draws all
of its current where the top's grid is strongest. It reads 1.51% and 1.28%
at peak. The floorplan estimate (``flow/mirid_rsc/ir.tcl``, the ``ir``
stage of run 10's build) draws each lane's current evenly
along its M6 pins, so the current of the lanes' far ends crosses the top's
M8 and M9 from the outermost bump columns. It reads 4.13% on VDD and 3.94%
on VSS at 434 mW, worst at the east end of lane 2 (780.4, 91.5).

A lane's M6 pins carry current lengthwise at about 7 ohm a square, against
about 1.3 for the top's M8, so the estimate is the better model (floorplan
document, IR budget, and run 9). With the lane's own drop added it gives
about 4.5% on VDD and 4.2% on VSS from bump to lane cell at peak, and 5.6%
and 5.3% at 1.25 times, over the 3% limit. Sign-off's sum, 2.36% and 1.96%
at 1.25 times, is within it. The estimate reads the floorplan, which run 10
did not change, and gave the same figures as in runs 8 and 9. Each lane
draws 2.8% less at the top's workload than sign-off counts, and since every
current adds a drop of its own sign at every node, neither figure would fall
by more than that. Closing the difference needs a change of plan (less lane
power, or feeding over the lanes' far ends on M7), and it stays open.

Not analyzed
------------

- Current density and electromigration on the straps and vias. Sign-off
  writes every segment's current to ``build/signoff/LEVEL/ir/NET.current.csv``
  and judges none of it.
- Dynamic drop. Every figure is static, from average power, and the
  activity came from simulations without cell delays, so glitch power is
  left out too.
- The SRAMs' power. Both memory models have a typical Liberty view only, so
  their power does not follow the corner, and their current is drawn at
  their pins as one static figure. The specification's per-macro figures
  stand in for the real macros' power, which is not known.

Reproducing
-----------

The lanes' power and the staging figures come from
``tests/power/lane_power.py`` (simulation 196 s, VCD scan 18 s, four sta
sessions 96 s on four threads, 5 min 16 s in all)::

  tests/power/lane_power.py --out OUT --signoff-lane build/signoff/rsc_lane/report.json \
    build/mirid_rsc/final.v build/rsc_lane/final.v tb/rsc_fault_pkg.sv \
    models/fakeregfile_128x64.sv models/fakeram_256x128.sv

The power and drop of each level are sign-off's (``make signoff``), from
``build/signoff/LEVEL/report.json``, ``power/instances.tsv`` and
``ir/NET.voltage.csv``.
