Run 9: hold repair at its cause, and one sign-off run
=====================================================

Commit 28db243, with the RTL frozen at bb53576. One ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build folder rebuilt both
levels to their hand-off views, ran the sign-off command on the lane and
then the top, and every check of the project's own. It took 67
minutes. CI on a clean clone of commit c8235eb, which differs only in the list of
checks and an unused script removed, passed all eleven steps in 34 minutes
beside it.

Hold buffers
------------

Run 8 had 2,669 hold buffers in the lane and 12,812 at the top, a sixth of
the placed cells of each level. ``tests/metrics/hold_buffers.py`` traces
each one back to the startpoints of its paths and on to their endpoints:

=======================  =========  =========  ========  ========
class                    lane r8    lane r9    top r8    top r9
=======================  =========  =========  ========  ========
register-file inputs     268        127        0         0
staging SRAM inputs      0          0          6         0
output ports             0          0          103       27
scan inputs              1,448      83         8,204     611
input ports              884        3          2,886     1,133
lane outputs             0          0          66        0
register to register     69         16         1,547     563
all                      2,669      229        12,812    2,334
share of placed cells    16.0%      1.6%       16.0%     3.3%
=======================  =========  =========  ========  ========

Four causes, each fixed where it arises:

- Placement stitches each chain along a band of the die, so neighbours in a
  chain mostly hang on different clock leaves, and each QN to SI link saw
  their skew and the derates of both branches (``clkbuf_leaf_12`` against
  ``clkbuf_leaf_10`` in the builder's payload, 35 ps apart at FF). After
  the tree, each chain is now regrouped by the net at its flops' clock
  pins, groups in the order in which the chain reached them
  (``flow/lib/scan.tcl``). The lane's links are 93% within one leaf, the
  top's 89%, and the chain order goes to ``scan_order.txt`` for the flush.
- Hold repair padded ends that already met its margin: after global
  routing the lane had 40 ends under 8 ps and took 550 buffers. It now pads
  only ends that miss the margin, and the margins rose to 10 ps after the
  tree and 12 ps on global routes at little cost.
- The kit's blanket bar on its weak cells also barred its four hold-delay
  cells, so repair strung two to five BUFx2 where one delay cell serves.
  They are freed for hold repair alone.
- The lane's functional inputs had a least delay of 0 at the mean clock
  arrival, while the routed top met hold at the lanes' pins with about
  60 ps to spare (``u_link_west.lane[0].low[3]`` to ``u_lane0/meta_data[3]``
  at +59.5 ps, clock-to-QN 39.9 ps). They now have 30 ps, and flat timing
  across the pin edge has +21.9 ps of hold at FF.

Extraction then read hold at the register files' inputs about 7 ps worse
than the global-route estimate (lane +3.7 ps in a scratch build), so the
flow constraints keep 8 ps more hold uncertainty at their clock pins.

The top's receive inputs keep most of their buffers. The locked port
budgets give them a least delay of 0 at the mean arrival, and their
registers sit behind a clock gate about 20 ps after the mean, so each needs
about 40 ps. Two trials that kept other causes were dropped: moving the
register files' leaf buffers up the tree to clock them 40 ps early loaded
the upper branches with long wires, so the files landed where they had been
and the registers under those branches moved; margins of 5 and 8 ps left
+3.7 ps in the lane and +5.9 ps at the top.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - lane r8
     - lane r9
     - top r8
     - top r9
   * - hold buffers
     - 2,669
     - 229
     - 12,812
     - 2,334
   * - placed cells (no taps, fill, decap)
     - 16,692
     - 14,347
     - 79,988
     - 71,255
   * - cell area (um2)
     - 2,652
     - 2,450
     - 12,315
     - 11,597
   * - power (mW)
     - 84.0
     - 83.8
     - 434
     - 432
   * - setup WNS, func SS (ps)
     - +135.3
     - +90.5
     - +37.4
     - +47.9
   * - hold WNS, FF (ps)
     - +6.2
     - +11.1
     - +7.4
     - +7.8
   * - clock latency, skew (ps)
     - 211, 27
     - 213, 24
     - 378, 30
     - 358, 25
   * - flat timing, setup SS and hold FF (ps)
     - \-
     - \-
     - +43.1, +6.2
     - +48.8, +7.7

The lane's setup fell from +135 to +91 ps, on a clock gate's enable from
``u_verdict_out.credit_return`` (below), well inside the margin the other
paths need.

Worst paths
-----------

In func mode, setup at SS and hold at FF, from sign-off's reports
(``tests/timing/worst_paths.py``). Launch and capture are the clock
arrivals at the two registers.

Lane, setup at SS:

.. list-table::
   :header-rows: 1

   * - slack ps
     - ``startpoint``
     - ``endpoint``
     - units crossed
     - cells
     - launch ps
     - capture ps
   * - +90.5
     - ``u_verdict_out.credit_return$_SDFF_PP0_``
     - ``u_meta_queue.g_entry[3].u_gate.u_icg``
     - u_verdict_out > u_meta_queue > u_meta_queue.g_entry[3]
     - 15
     - 223
     - 70
   * - +106.9
     - ``u_verdict_out.credit_return$_SDFF_PP0_``
     - ``u_meta_queue.g_entry[0].u_gate.u_icg``
     - u_verdict_out > u_meta_queue > u_meta_queue.g_entry[0]
     - 14
     - 223
     - 70
   * - +110.1
     - ``u_merger.record[128]$_DFF_P_``
     - ``u_merger.writeback_context[164]$_DFF_P_``
     - u_merger
     - 23
     - 228
     - 206

Lane, hold at FF:

.. list-table::
   :header-rows: 1

   * - slack ps
     - ``startpoint``
     - ``endpoint``
     - units crossed
     - cells
     - launch ps
     - capture ps
   * - +11.1
     - ``u_meta_queue.g_entry[2].data[7]$_DFF_P_``
     - ``u_meta_queue.g_entry[3].data[9]$_DFF_P_``
     - u_meta_queue.g_entry[2] > u_meta_queue.g_entry[3]
     - 0
     - 124
     - 143
   * - +11.5
     - ``cfg_cap_segs[3]``
     - ``cap_segs[3]$_DFF_P_``
     - -
     - 1
     - port
     - 147
   * - +11.6
     - ``u_merger.d_group[50]$_DFF_P_``
     - ``u_meta_queue.g_entry[3].data[418]$_DFF_P_``
     - u_merger > u_meta_queue.g_entry[3]
     - 0
     - 124
     - 143

Top, setup at SS:

.. list-table::
   :header-rows: 1

   * - slack ps
     - ``startpoint``
     - ``endpoint``
     - units crossed
     - cells
     - launch ps
     - capture ps
   * - +47.9
     - ``dma_pld_tready``
     - ``u_builder.u_payload.u_skid_fifo.u_head_gate.u_icg``
     - u_builder.u_payload
     - 7
     - port
     - 171
   * - +52.0
     - ``dma_dsc_tready``
     - ``u_builder.u_payload.dma_pld_tvalid$_DFFE_PP_``
     - u_builder > u_builder.u_payload
     - 12
     - port
     - 332
   * - +62.7
     - ``dma_pld_tready``
     - ``u_builder.u_payload.u_skid_fifo.g_entry[0].g_used.u_gate.u_icg``
     - u_builder.u_payload
     - 6
     - port
     - 172

Top, hold at FF:

.. list-table::
   :header-rows: 1

   * - slack ps
     - ``startpoint``
     - ``endpoint``
     - units crossed
     - cells
     - launch ps
     - capture ps
   * - +7.8
     - ``u_walker.u_header.tcp_dport[5]$_DFF_P_``
     - ``u_walker.u_summary.held[147]$_DFF_P_``
     - u_walker.u_header > u_walker > u_walker.u_summary
     - 1
     - 206
     - 243
   * - +7.9
     - ``u_builder.u_payload.u_skid_fifo.g_entry[0].g_used.value[481]$_DFF_P_``
     - ``u_staging.g_slice[3].read_word[39]$_DFF_P_``
     - u_builder.u_payload > u_staging.g_slice[3]
     - 0
     - 217
     - 243
   * - +8.4
     - ``u_distributor.frame[486]$_DFF_P_``
     - ``u_distributor.fq_pld_offset[6]$_DFF_P_``
     - u_distributor
     - 1
     - 205
     - 243

At the top, the three worst setup paths start at the DMA ready inputs,
whose locked budget leaves 500 ps inside, and end on the payload skid
queue's clock gates and its valid register, twelve cells deep through the
builder's stall logic. The clock gates are clocked early, at 171 ps against
332 for the registers. The lane's worst setup path is the verdict credit
return into the metadata queue's entry gates, fifteen cells through the
queue's write pointer, also ending on a clock gate clocked at 70 ps. The
long merger path (23 cells, the segment adder chain) follows at +110 ps.
The lane's worst hold paths are scan links from one clock group to the
next, QN straight to SI, with 19 ps between the two clocks. The top's are
short register-to-register paths whose capture register is clocked 26 to
38 ps after the launch, each padded by repair to its margin with one delay
cell or none. Hold has 7.8 ps at the top and 11.1 ps in the lane at sign-off,
and 7.7 ps in flat timing.

Floorplan IR estimate
---------------------

Both analyses of the top see the same grid, the same 432 to 434 mW, the
same resistances and the same 138 feed points a rail. The estimate spreads
each lane's 120 mA along its M6 pins, so the far ends of the lanes draw
across the top's M8 and M9 from the outermost bump columns. Sign-off's
analysis joins each lane into one node, tied to its 140 pin shapes through
1 mOhm, so a lane conducts like an ideal wire. With the lanes joined into
one node, the estimate's own network gives 1.33% and 1.38%, next to
sign-off's 1.51% and 1.28%. A lane's pins conduct lengthwise at about
7 ohm a square, so the estimate (4.13% and 3.94%) is the better model, and
with the lane's own 0.375% the drop to the lanes' far ends is over the 2.4%
at peak that the limit allows. This is open (see the floorplan document).

Own checks
----------

Every step of ``make signoff`` passed (``build/signoff/summary.txt``):
the four-state reset checks on RTL and on the final netlists (3,999 and
3,404 cycles without an unknown control output, and the top with ``tck``
stopped), the scan flush of the lane's 4 chains of 1,046 flops and the
top's 24 chains of 377 to 2,430 flops in their new order, memory BIST of
all 44 macros through the TAP (45 runs), SLVT at 3.1% (lane) and 4.2%
(top), the lane at 54.0% at the start of placement, the hold-buffer shares
above, and flat timing in every mode at SS and FF. Flat timing puts
``core_clk`` at 320 to 400 ps over all 33,751 flops at SS (skew 29 ps, port
registers of the lanes within 22 ps of the top's).

Coverage is 100% of lines and branches at both levels, now without
exclusions. Mutants: lane 29 of 30 and 20 of 20 in control, top 30 of 30 and
20 of 20. The BIST read enable, the lane's comparator bit and the aging
search delay are now caught, by the BIST fail cases and by a check in the
top's ``aging`` run that a lone group closes at the same cycle of its tick
wherever in the tick its segment came.

Sign-off report excerpts
------------------------

::

    lane: PASS  slack        54 of 54 items passed, 108 s
    lane: PASS  routing      6 of 6 items passed, 130 s
    lane: PASS  clocks       15 of 15 items passed, 480 s
    lane: PASS  ir           2 of 2 items passed, 713 s
    lane: PASS  coverage     3 of 3 items passed, 848 s
    lane: PASS  gatesim      20 of 20 items passed, 858 s
    lane: PASS  drc          3 of 3 items passed, 873 s
    lane: PASS  mutants      2 of 2 items passed, 1035 s
    lane: PASS  goals        4 of 4 items passed, 0 s
    top:  PASS  slack        72 of 72 items passed, 678 s
    top:  PASS  coverage     3 of 3 items passed, 927 s
    top:  PASS  routing      6 of 6 items passed, 1412 s
    top:  PASS  ir           2 of 2 items passed, 1590 s
    top:  PASS  gatesim      24 of 24 items passed, 1600 s
    top:  PASS  clocks       33 of 33 items passed, 1602 s
    top:  PASS  mutants      2 of 2 items passed, 2044 s
    top:  PASS  drc          3 of 3 items passed, 2309 s
    top:  PASS  levels       1 of 1 items passed, 0 s
    top:  PASS  goals        4 of 4 items passed, 0 s
    lane: SIGNOFF PASS rsc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    top:  SIGNOFF PASS mirid_rsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat: FLAT PASS 6 sessions, every slack positive

What was not done
-----------------

- The top's own gate-level runs of the new BIST fail cases were checked in
  a separate build before this run; in this run sign-off's gatesim ran them
  on both final netlists.
- No structure was resized (see the specification's sizes): the metadata
  queue is deeper than the rate needs and one register deeper than its
  credits can fill.
- The lane's tick-wrap compare stays a surviving mutant. It matters only
  once the 16-bit tick has wrapped, 4,194,304 cycles after reset, and no
  input can load the tick or the ages.
- The top's receive inputs keep 1,133 hold cells, for the
  reason above.
