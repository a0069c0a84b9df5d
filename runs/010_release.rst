Run 10: Release 1.0
===================

Commit ab9c661, with the RTL frozen at bb53576. This checkout is on a new
machine, so the run started from a clean clone and an empty build folder:
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` built both levels to
their views, ran the sign-off command with its release bars on the lane and
then the top, wrote the hand-off set, and ran every check of the project's
own. It took 132 minutes with the sign-off command at version 1.6d, and
every one of its 12 steps passed. A first build of commit b9804f9 on the same
machine, stopped after both sign-off runs, gave the same figures as run 9
and passed the record check at both levels, so the flow repeats exactly at
eight threads on this machine.

What changed since run 9
------------------------

- Five planted faults (``tests/faults``), each a patch of the RTL that the
  bench must catch: the merger's same-flow context forward removed, the
  group byte cap one byte too tight, the opening record's cap one byte too
  loose, and the OPEN frame's wait for earlier descriptors dropped, in
  whole and for the close of its own group number only. Sign-off's
  ``faults`` check plants each in a copy of the project.
- The hand-off set in ``build/handoff`` with its checks and a
  ``MANIFEST``, and a read-back of the top's views.
- The top's stream held every shape of 177 kit cells twice, because the
  merge read them from the kit's streams and again from the lane's. The
  merge now reads a copy of the lane's stream with the kit's cells emptied.
  The repeated shapes under the lanes fell from 20,551 to 454, the kit's
  own repeats (``FAx1`` and a few others). A first try of the hand-off on
  the earlier build then showed the views keeping the old stream, because
  the views stage keyed on the database alone. The hand-off's stream check
  against sign-off failed on it, as it should, and the views now also key
  on the final stream and netlist.
- ``make lane-power``, each lane's power under the top's workload, and the
  IR report (``doc/ir_report.rst``).

Sign-off
--------

The closing lines of the two reports:

.. code-block:: text

   signoff run signoff/rsc_lane.toml -j 8 --release --out build/signoff/rsc_lane
   PASS  faults       3 of 3 items passed, 390 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsc_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run signoff/mirid_rsc.toml -j 8 --release --out build/signoff/mirid_rsc
   PASS  drc          3 of 3 items passed, 3346 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       3 of 3 items passed, 244 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mirid_rsc: 31 passed; not applicable: frozen, antenna, rebuilt

The faults check, from the reports:

.. code-block:: text

   rsc_lane  group_cap_off_by_one  caught by bench:run/test=collisions: cycle 369: record 96
             (len 16276): close_prev expected 0x0 seen 0x1; disp expected 0x3 seen 0x1
   rsc_lane  open_cap_off_by_one   caught by bench:run/test=collisions: cycle 435: record 107
             (len 1000): disp expected 0x0 seen 0x1
   rsc_lane  same_flow_bypass      caught by bench:run/test=same_flow: cycle 31: record 1:
             close_prev expected 0x0 seen 0x1; disp expected 0x2 seen 0x1
   mirid_rsc open_frame_hold       caught by bench:run/test=backpressure: cycle 204: OPEN frame
             of group 92 offered before the descriptor of the previous group 92
   mirid_rsc open_frame_own_close  caught by bench:run/test=backpressure: the same line
   mirid_rsc same_flow_bypass      caught by bench:run/test=single_flow: cycle 138: descriptor
             not expected: group=278 cause=2 ...; lane 2 expects nothing

The project's own steps, from ``build/signoff/summary.txt``:

.. code-block:: text

   PASS views                         576 s
   PASS ir-sources                      8 s
   PASS rsc_lane-signoff             2142 s
   PASS mirid_rsc-signoff            3607 s
   PASS handoff                        81 s
   PASS rsc_lane-floorplan-check       14 s
   PASS mirid_rsc-floorplan-check      44 s
   PASS rtl-checks                      2 s
   PASS final-checks                 1077 s
   PASS hold-buffers                   16 s
   PASS flat-timing                    82 s
   PASS lane-power                    326 s
     MANIFEST PASS build/handoff/MANIFEST: 28 files of ab9c661
     SCAN PASS mirid_rsc: 24 chains of 377 to 2430 flops shift through
     BIST PASS mirid_rsc sweep: 45 runs (clean, then 44 with one faulty macro), every fault reported by its own engine alone
     HOLD BUFFERS PASS mirid_rsc: 2334 of 71255 placed cells (3.3%), within 5%
     FLAT PASS func SS: setup 48.81 ps, hold 31.23 ps
     FLAT PASS mbist FF: setup 228.84 ps, hold 7.74 ps
     POWER PASS 4 lanes over 8878 cycles, lane power 54.43 to 54.46 mW, write one bank and read the other in 100.0% of cycles
   0 of 12 steps failed, 132 min

Every figure of both levels equals run 9's (setup +90.5 and +47.9 ps,
hold +11.1 and +7.8 ps, 83.8 and 432 mW, IR 0.375% and 1.51%), and the
layout pictures under ``runs/img`` came out byte for byte the same. Flat
timing gave +48.8 ps of setup at SS and +7.7 ps of hold at FF, +21.9 ps of
hold across the lanes' pin edge at FF, and ``core_clk`` at 320 to 400 ps
over all 33,751 flops at SS with 29.4 ps of skew.

Hand-off read-back
------------------

``make handoff-readback`` read the top's hand-off LEF and Liberty in a fresh
session at each corner, as one cell in a wrapper, under the functional
budgets, and set the worst slack of each port group beside sign-off's func
sessions (ps; gap is read-back minus sign-off):

======  =====  =======  =======  =========  =======  =======  =========  ======
group   way    corner   setup    sign-off   gap      hold     sign-off   gap
======  =====  =======  =======  =========  =======  =======  =========  ======
rx      in     SS       148.0    106.3      41.7     94.6     44.6       49.9
rx      out    SS       210.0    219.6      -9.6     202.0    200.1      1.9
dma     in     SS       89.2     47.9       41.3     88.3     39.3       48.9
dma     out    SS       156.3    155.6      0.8      62.1     68.1       -6.0
ahb     in     SS       621.8    603.7      18.1     72.0     39.8       32.1
ahb     out    SS       292.5    306.7      -14.2    204.9    212.6      -7.7
rx      in     FF       346.5    320.6      25.9     50.7     11.8       38.8
rx      out    FF       399.0    395.7      3.3      93.9     95.1       -1.2
dma     in     FF       254.8    230.3      24.5     52.4     14.3       38.1
dma     out    FF       314.5    304.5      10.0     28.9     34.8       -5.9
ahb     in     FF       845.9    833.1      12.8     29.6     11.3       18.2
ahb     out    FF       655.6    668.3      -12.7    105.1    109.1      -4.0
======  =====  =======  =======  =========  =======  =======  =========  ======

The outputs agree within 15 ps. The inputs read 13 to 50 ps better on both
sides, so the views are optimistic at the inputs, and a chip timed with them
would see up to 50 ps of input hold that is not there. Two causes were
looked at. The derates are in the views: written again without them, the
hold constraint of ``rx_tvalid`` at FF fell from 161.2 to 145.8 ps. With
the clock ideal at the pin, the timer subtracts the view's clock-tree delay
from each check, the larger one (243 ps at FF) for hold and the smaller
(209 ps) for setup, while sign-off counts the budgets from one register
near the mean arrival. That spread of 34 ps is about the size of the gap at
FF, but the cause was not settled further. The integration notes ask the
chip team for 50 ps of margin at the block's inputs, or flat timing from
the hand-off netlists and SPEF. The scan outputs, bounded at 5 ns, differ
by 134 to 199 ps, and ``tck`` ports by up to 38 ps.

``tests/handoff/gds_signed_off.py`` found each level's hand-off stream equal
to the ``final.gds`` on which sign-off's drc and lvs passed (top sha256
d76ae1e9f10ab96e, lane 3c78018e12f3e70a).

Not run, or not judged
----------------------

- The top's IR drop by a model that spreads each lane's current along its
  pins stays an estimate of the flow (4.13% VDD and 3.94% VSS at peak,
  against the top's 2.0%). Sign-off's analysis passes because it joins each
  lane into one node (IR report, Sign-off and the floorplan estimate).
- Current density, electromigration and dynamic drop were not analyzed.
- CI ran on the landing of commit b9804f9, not on the release commit before
  this record; it runs again on this landing.
- The hand-off read-back is a one-time record and no part of ``make
  signoff``.
- Both builder faults are first caught in the random-ready part of the
  ``backpressure`` run (cycle 204). The directed step in which an OPEN
  frame waits behind the close of its own group number is not shown to
  catch either of them on its own.
