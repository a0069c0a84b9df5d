Runs 11 and 12: Release 1.1, the top's IR drop with the lanes in place
======================================================================

Both runs were ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a
clean clone and an empty build folder, with the sign-off command at version
1.6d and the RTL frozen at bb53576. Each built both levels to their views,
ran the sign-off command with its release bars on the lane and then the top,
wrote the hand-off set, and ran every check of the project's own, the new
flat IR check included.

Run 11, at commit 980a136, took 107 minutes. Both sign-off runs passed, and
11 of its 13 steps. ``make lane-power`` failed before simulating, because it
reads the workload run's frame count from the top bench's source and looked
for the ``case`` arm that the bench no longer has, and ``make flat-ir``
failed on the missing lane power that follows it:

.. code-block:: text

   FAIL lane-power                      1 s
   FAIL flat-ir                         7 s
     POWER FAIL the measured part of the workload run is not found in mirid_rsc_tb
     FLAT IR FAIL unread report build/checks/power/sta/u_lane0/instances.json: [Errno 2] No such file or directory

Commit ca49b7f finds the count in the bench's new form. Both steps then
passed on run 11's build, and run 12 repeated the whole release at ca49b7f
in 98 minutes, with all 13 steps passed. Every figure of the two runs is the same,
and the figures below are run 12's.

What changed since run 10
-------------------------

- The top's grid: M8 and M9 straps of 0.48 um at a pair pitch of 1.12 um in
  place of 1.6 um at 5.2 um, M7 at 1.36 um over the lanes, and five feed
  points on every M9 strap under a pad (1,035 a rail against 138).
- ``make flat-ir`` (``tests/power/flat_ir.py``), a step of ``make signoff``:
  the lanes' grids, cells and register-file pins placed into the top's grid,
  with a verdict on the specification's power. ``make lane-power`` now
  writes each lane's instance power for it.
- The benches pick their run with one ``if`` a run instead of one ``case``,
  so the simulator splits the run block into many C++ functions. The lane's
  bench step fell from 1,374 to 372 s and the top's from 855 to 569 s, with
  the same logs, coverage and mutants.
- The top bench has a run ``own_close``, the directed step of
  ``backpressure`` alone, in which an OPEN frame waits behind the close of
  its own group number under a 300-cycle descriptor stall. Both builder
  faults now fail it (cycle 161), and the ``[[fault]]`` entries name it. The
  random resets now run inside ``reset_domains``, since a bench may list
  twelve runs.

Diagnosis
---------

Release 1.0 left the top's drop open. Sign-off's ``ir`` check joins each
lane into one node and read 1.51% on VDD, while the flow's floorplan
estimate, which draws a lane's current along its pins, read 4.13% with no
verdict, and both counted each memory at its Liberty power and the
specification's figure together. The new check places the lanes' own grids
and cells into the top's and reads the release 1.0 layout on both bases. On
the specification's power it fails:

.. code-block:: text

   rail basis          lumped  top part  lane pin  top cell  lane own    flat   sum x  flat x
   VDD  specification   1.32%     2.58%     2.58%     1.75%     0.18%   2.70%   3.45%   3.38%
   VDD  signoff         1.65%     7.18%     7.18%     4.84%     0.52%   7.55%   9.63%   9.43%
   VSS  specification   1.30%     2.69%     2.69%     2.21%     0.17%   2.75%   3.58%   3.44%
   VSS  signoff         1.67%     7.50%     7.50%     6.13%     0.45%   7.67%   9.94%   9.59%
   FLAT IR FAIL VDD top part 2.58% over 2.0% at peak (specification); VDD top and lane 3.45% over
   3.0% at 1.25 x peak (specification); ... VSS bump to cell 3.44% over 3.0% at 1.25 x peak (specification)

It also failed on a feed point moved off its strap and on a lane without its
workload power. The worst lane cell on each rail is a register file at a
corner of the strip, beyond the outermost bump of that rail, and its drop
split along the path put 2.26% of VDD's 2.70% (2.40% of VSS's 2.75%) in M8
and M9 along the strip, 0.23% under the pad, 0.06% down to the lane's pin
and 0.13% in the lane (IR report, Where the drop is). The grid change went
there. Straps under 0.5 um need only the narrow spacing, so M8 and M9 went
from 31% to 43% of each layer a rail, and M7 over the lanes carries their
current north and south from the bump rows. A first route with the lanes'
M7 straps running to the lanes' edges left 100 shorts on M6 at the lanes'
pin ends, where the router climbs to M7, so the pattern now keeps 2.7 um
clear of both ends. Each change was judged with the flat check before
routing, on a grid written from the floorplan under the release 1.0 cells:
the M8 and M9 straps with the new feed points gave 1.67% and 1.84% on the
specification's power, and M7 over the lanes then 1.54% and 1.65%.

Before and after
----------------

Drop at peak in percent of 0.70 V. "Flat" is the top's part from ``make
flat-ir`` (bumps to the lanes' pins and the top's cells), "joined" is the
same network with each lane joined into one node, and "sign-off" is its
``ir`` check. Setup is at SS and hold at FF from sign-off's func sessions.

=========================================  ==========  ==========
figure                                     run 10      run 12
=========================================  ==========  ==========
flat, specification's power, VDD / VSS     2.58, 2.69  1.55, 1.66
flat, sign-off's power, VDD / VSS          7.18, 7.50  4.30, 4.63
joined, specification's power              1.32, 1.30  1.00, 1.01
joined, sign-off's power                   1.65, 1.67  1.21, 1.23
sign-off ``ir`` (sign-off's power)         1.51, 1.28  1.06, 1.06
bump to cell at 1.25 x, specification's    3.38, 3.44  2.07, 2.16
global-route overflow                      0           0
M7 tracks, used                            8.0%        14.6%
top setup, hold (ps)                       +47.9, +7.8 +52.1, +7.2 
=========================================  ==========  ==========

Sign-off
--------

The closing lines of the two reports:

.. code-block:: text

   signoff run signoff/rsc_lane.toml -j 8 --release --out build/signoff/rsc_lane
   PASS  faults       3 of 3 items passed, 192 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsc_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run signoff/mirid_rsc.toml -j 8 --release --out build/signoff/mirid_rsc
   PASS  ir           2 of 2 items passed, 3368 s
   PASS  drc          3 of 3 items passed, 3711 s
   PASS  faults       3 of 3 items passed, 174 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mirid_rsc: 31 passed; not applicable: frozen, antenna, rebuilt

Both builder faults are now caught by the directed run:

.. code-block:: text

   open_frame_hold       caught by bench:run/test=own_close: cycle 161: OPEN frame of group 171
                         offered while the descriptor offered at cycle 159 is not accepted
   open_frame_own_close  caught by bench:run/test=own_close: the same line
   same_flow_bypass      caught by bench:run/test=single_flow: cycle 138: descriptor not expected

The record check compared with ``runs/signoff.csv`` as it stood at the
release commit. The top's figures of the new grid were then written there by
a run of their own (``signoff run signoff/mirid_rsc.toml --record`` on the
same layout, SIGNOFF PASS), since a release run may not write the record.

The project's own steps, from ``build/signoff/summary.txt``:

.. code-block:: text

   PASS views                         618 s
   PASS ir-sources                     15 s
   PASS rsc_lane-signoff              984 s
   PASS mirid_rsc-signoff            3230 s
   PASS handoff                        59 s
   PASS rsc_lane-floorplan-check        9 s
   PASS mirid_rsc-floorplan-check      34 s
   PASS rtl-checks                      1 s
   PASS final-checks                  513 s
   PASS hold-buffers                   19 s
   PASS flat-timing                    69 s
   PASS lane-power                    287 s
   PASS flat-ir                        65 s
     MANIFEST PASS build/handoff/MANIFEST: 28 files of ca49b7f
     SCAN PASS mirid_rsc: 24 chains of 377 to 2430 flops shift through
     BIST PASS mirid_rsc sweep: 45 runs (clean, then 44 with one faulty macro), every fault reported by its own e
     HOLD BUFFERS PASS mirid_rsc: 2404 of 71293 placed cells (3.4%), within 5%
     FLAT PASS func SS: setup 52.93 ps, hold 30.21 ps
     FLAT PASS func FF: setup 230.79 ps, hold 5.78 ps
     POWER PASS 4 lanes over 8878 cycles, lane power 54.43 to 54.46 mW, write one bank and read the other in 100.
     FLAT IR PASS top part within 2.0% at peak, top and lane within 3.0% at 1.25 x peak on both rails (specificat
   0 of 13 steps failed, 98 min

Flat timing gave +52.9 ps of setup at SS and +5.8 ps of hold at FF, +22.6 ps
of hold across the lanes' pin edge at FF, and ``core_clk`` at 323 to 401 ps
over all 33,751 flops at SS with 27.2 ps of skew. Hold in the flat sessions
fell from +7.7 to +5.8 ps, where sign-off's own top run reads +7.2 ps.

CI (``.ci/run`` on a clean clone of 980a136, with an empty HOME) passed all
eleven steps in 33 min 53 s, while run 11 and the record run shared the
machine. The lane bench step took 397 s (1,237 s in release 1.0's CI) and
the top's 503 s (761 s).

Not checked, and open
---------------------

- Sign-off's DRC runs on 158 of the die's 790 windows. One marker of
  M2.S.2 and M2.S.6 (a 28 nm stub of a via's M2 pad 18 nm from a wire, at
  434.9, 71.7 um) fell in the margin of a window and was not judged. The
  router's rules do not hold that spacing, and release 1.0's windows had no
  such marker. It is left in the layout.
- On sign-off's power the flat drop of the top is 4.3% and 4.6%, over 2%.
  The bump array and the spacing rules of M8 and M9 limit it (IR report).
- The M8 and M9 straps break the deck's M8.S.6 and M8.S.8 (and M9's), which
  count any long edge as wide, as every routed stock block does. The
  technology LEF asks 0.04 um next to straps under 0.5 um wide.
